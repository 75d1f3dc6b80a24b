# Global-route layer adjustment

# The platform reserves 25% of every routing layer's tracks from the floorplan on, and the placer spreads the cells
# for that. The full configuration's 6 um SRAM channels at placement density 0.95 then overflowed global routing by
# 2 to 3 tracks on edges of 19 to 25 tracks, in the channels where the SRAM data nets leave the pins (run record
# *Link controller release chain*, third attempt). Only global routing gets the lower reservation, so the placement
# stays as the platform's setting spread it, and the detailed router takes the extra tracks.
set adjustment $::env(LINKCTL_GRT_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
puts "linkctl: global-route layer adjustment $adjustment on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
