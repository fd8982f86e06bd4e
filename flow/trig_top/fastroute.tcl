# The stock 0.25 left 2,900 tracks of overflow, packed against the SRAMs' pins and over their
# west edge, that no further pass removed. The cut stands for the tracks that the detailed
# router loses to pin access: 0.10 on the layers up to the highest one that a signal pin of a
# cell or macro of the block is on (M4, the pins of the SRAMs and tiles), and on the two layers
# above it. At 800 ps the detailed router left thousands of shorts on M5 and M6 over the SRAMs'
# west edge, where the wires to the pins beside the gaps between banks climb over the SRAMs
# (run 036), so M5 and M6 are no longer counted whole. M7 still is.
set pin_level 0
set seen {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $seen [$master getName]]} continue
    dict set seen [$master getName] 1
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set pin_level [expr {max($pin_level, [$layer getRoutingLevel])}]
                }
            }
        }
    }
}
set tech [ord::get_db_tech]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $min_level} {$level <= $max_level} {incr level} {
    set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] \
        [expr {$level <= $pin_level + 2 ? 0.10 : 0.0}]
}
puts "global routing: 0.10 of the tracks held back up to [[$tech findRoutingLayer [expr {$pin_level + 2}]] getName], none above"
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
