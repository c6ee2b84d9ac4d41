# Layout facts as JSON

set odb_file $::env(LAYOUT_ODB)
set json_file $::env(LAYOUT_JSON)
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc box {shape} {
    set dbu $::dbu
    return [format {[%.4f, %.4f, %.4f, %.4f]} \
        [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
        [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
}

proc layer_name {layer} {
    if {$layer eq "NULL" || $layer eq ""} { return "" }
    return [$layer getName]
}

set out [open $json_file w]
puts $out "\{"
puts $out "\"odb\": [quote [file normalize $odb_file]],"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# Record the routing layer range the flow set
set tech [[ord::get_db] getTech]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set lowest_name ""
set highest_name ""
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $lowest && $lowest > 0} { set lowest_name [$layer getName] }
    if {[$layer getRoutingLevel] == $highest && $highest > 0} { set highest_name [$layer getName] }
}
puts $out "\"routing_layers\": \[[quote $lowest_name], [quote $highest_name]\],"

# Write the regions
set items {}
foreach region [$block getRegions] {
    set boxes [lmap shape [$region getBoundaries] { box $shape }]
    lappend items "\{\"name\": [quote [$region getName]], \"type\": [quote [$region getRegionType]], \"boxes\": \[[join $boxes {, }]\]\}"
}
puts $out "\"regions\": \[[join $items {, }]\],"

# Write the ports with their pin shapes
set items {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend shapes "\[[quote [layer_name [$shape getTechLayer]]], [box $shape]\]"
        }
    }
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    lappend items "\{\"name\": [quote [$bterm getName]], \"io\": [quote [$bterm getIoType]], \"type\": [quote [$bterm getSigType]], \"net\": [quote $net_name], \"shapes\": \[[join $shapes {, }]\]\}"
}
puts $out "\"ports\": \[[join $items {, }]\],"

# Write every instance with its signal connections
set items {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set entry "\[[quote $pin], [quote [$net getName]], [quote [$iterm getIoType]]"
        if {[$master isBlock]} { append entry ", [box [$iterm getBBox]]" }
        lappend pins "$entry\]"
    }
    set region [$inst getRegion]
    set region_name [expr {$region eq "NULL" ? "" : [$region getName]}]
    set halo [$inst getHalo]
    set halo_box [expr {$halo eq "NULL" ? "null" : [box $halo]}]
    lappend items "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"type\": [quote [$master getType]], \"block\": [$master isBlock], \"status\": [quote [$inst getPlacementStatus]], \"orient\": [quote [$inst getOrient]], \"box\": [box [$inst getBBox]], \"region\": [quote $region_name], \"halo\": $halo_box, \"pins\": \[[join $pins {, }]\]\}"
}
puts $out "\"instances\": \[[join $items ",\n"]\],"

# Write the layers that carry wires, signal and supply apart
set items {}
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set layers [layer_name [$shape getTechLayer]] 1 }
        }
    }
    # dbWire has no shape list in Tcl, so walk its encoding: every point lies on a wire
    # of the decoder's current layer
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in $point_ops} { dict set layers [layer_name [$decoder getLayer]] 1 }
        }
    }
    if {[dict size $layers]} {
        lappend items "\{\"name\": [quote [$net getName]], \"type\": [quote [$net getSigType]], \"layers\": \[[join [lmap layer [dict keys $layers] { quote $layer }] {, }]\]\}"
    }
}
puts $out "\"wired_nets\": \[[join $items ",\n"]\]"
puts $out "\}"
close $out
puts "dump_layout: wrote $json_file"
