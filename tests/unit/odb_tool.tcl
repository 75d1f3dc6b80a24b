# Database dump and alteration
# Run as: ODB_TOOL_ARGS="dump IN OUT" (or "alter IN OUT OPERATION INSTANCE ?OTHER?") openroad -exit odb_tool.tcl

lassign $::env(ODB_TOOL_ARGS) command in out operation instance other
read_db $in
set block [ord::get_db_block]
set to_def {R0 N MY FN MX FS R180 S R90 R90 MXR90 FW90 MYR90 FE90 R270 R270}

proc is_fill {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]}]
}

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

switch -- $command {
    dump {
        set lines {}
        foreach inst [$block getInsts] {
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            if {[dict exists $to_def $orient]} {
                set orient [dict get $to_def $orient]
            }
            lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $orient $x $y \
                [$inst getPlacementStatus] [is_fill $inst]]
            if {![is_fill $inst]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] ne "SIGNAL"} {
                        continue
                    }
                    set net [$iterm getNet]
                    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
                    lappend lines [list conn [$inst getName] [[$iterm getMTerm] getName] $net_name]
                }
            }
        }
        set signal 0
        set wired 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            incr signal
            if {[$net getWire] ne "NULL"} {
                incr wired
            }
        }
        lappend lines [list wired $wired $signal]
        if {[catch {check_placement} message]} {
            lappend lines [list placement failed [string map {\n " "} $message]]
        } else {
            lappend lines [list placement ok]
        }
        set channel [open $out w]
        puts $channel [join [lsort $lines] \n]
        close $channel
        puts "dumped [llength [$block getInsts]] instances of $in"
    }
    alter {
        switch -- $operation {
            rotate {
                [find $instance] setOrient R90
            }
            unplace {
                [find $instance] setPlacementStatus UNPLACED
            }
            overlap {
                lassign [[find $other] getLocation] x y
                [find $instance] setLocation $x $y
            }
            unroute {
                foreach net [$block getNets] {
                    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
            default {
                error "unknown operation $operation"
            }
        }
        write_db $out
        puts "altered $in by $operation $instance $other into $out"
    }
    default {
        error "unknown command $command"
    }
}
