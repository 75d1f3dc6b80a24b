# Router rule check of a routed case
# Run as: ECO_CHECK_ARGS="check DB REPORT LAYERS" (or "block DB OUT INSTANCE PIN") openroad -exit eco_check.tcl

lassign $::env(ECO_CHECK_ARGS) command in out
set_thread_count 3
read_db $in
set block [ord::get_db_block]

switch -- $command {
    check {
        set layers [lindex $::env(ECO_CHECK_ARGS) 3]
        set_routing_layers -signal $layers -clock $layers

        # Run one pass of the router and count what it reports, so that a violation the pass
        # repairs is not seen
        detailed_route -droute_end_iter 0 -output_drc $out -verbose 0
        set channel [open $out]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "router check: $violations violations in $in"
    }
    block {
        lassign $::env(ECO_CHECK_ARGS) - - - instance pin
        set iterm [[$block findInst $instance] findITerm $pin]
        set box [$iterm getBBox]
        set tech [[ord::get_db] getTech]
        foreach layer {V1 M2} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        write_db $out
        puts "blocked $instance/$pin of $in into $out"
    }
    default {
        error "unknown command $command"
    }
}
