# Calabar-ORS layout outline dump

# Usage: FLOW_BUILD=build/flow PICTURE_STAGE=4_place PICTURE_BOXES=build/flow/boxes.txt \
#   openroad -no_init -exit scripts/layout_picture.tcl
# scripts/layout_picture.py then draws the boxes.

set build_dir $::env(FLOW_BUILD)
read_db $build_dir/$::env(PICTURE_STAGE).odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# write the die, then every placed instance with its kind
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        set kind register
    } elseif {[string match "TAPCELL*" [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "boxes: $::env(PICTURE_BOXES)"
