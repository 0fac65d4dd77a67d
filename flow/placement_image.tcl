# Placement picture of bdof for the README: units, macros, pass-through band and pin groups

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by instance name
# Each unit is a highlight group, and the group sets its colour.
set unit_groups {
    {^u_corr$}                                           0
    {^u_solver$}                                         1
    {^u_output$}                                         2
    {^u_(passthru|rst_pt)$}                              3
    {^u_(ref|pred)[01]_bank|^u_out_bank}                 4
    {^u_outbuf$}                                         5
    {^u_fill_}                                           6
    {^u_(cmd|seq|csr|csr_bridge|rst_core|rst_port|rst_csr)$} 7
}

set group_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set unit [lindex [split [$inst getName] "./"] 0]
    foreach {pattern group} $unit_groups {
        if {[regexp $pattern $unit]} {
            dict set group_of [$inst getName] $group
            lappend frontier $inst
            break
        }
    }
}

# Unnamed cells
# The netlist is flat, so only flops, clock gates and the register files' wrappers keep their unit's name.
# Every other cell takes the group of the nearest named cell, found outwards net by net. Only signal
# nets of at most 24 pins are followed, so that the scan enable and reset trees don't join every unit.
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set group [dict get $group_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach pin $pins {
                set other [$pin getInst]
                if {[dict exists $group_of [$other getName]]} continue
                if {[[$other getMaster] getType] ne "CORE"} continue
                dict set group_of [$other getName] $group
                lappend next $other
            }
        }
    }
    set frontier $next
}
puts "placement picture: [dict size $group_of] cells coloured by unit"

# Pin groups by edge
set pin_groups {
    cmd         {cmd_*}
    reg         {reg_* csr_clk csr_rst_n}
    scan_in     {scan_en test_mode scan_in*}
    pt_in       {pt_in_*}
    pt_out      {pt_out_*}
    scan_out    {scan_out*}
    fetch_ref0  {fetch_ref0_*}
    fetch_pred0 {fetch_pred0_*}
    fetch_pred1 {fetch_pred1_*}
    fetch_ref1  {fetch_ref1_*}
    out         {out_* clk rst_n}
}
set pin_xs [dict create]
set pin_ys [dict create]
foreach bterm [$block getBTerms] {
    dict for {label patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                dict lappend pin_xs $label [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
                dict lappend pin_ys $label [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
            }
        }
    }
}

# Pass-through band, from its placement blockages
set band_low 1e12
set band_high 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set band_low [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
}

# Routing stays out of the picture. The wires are dropped from the design in memory before the viewer
# reads it, because hiding the signal nets would hide the pin markers with them.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Highlights and labels need the viewer, which runs this block without a window and returns.
gui::show {
    dict for {name group} $group_of {
        gui::highlight_inst $name $group
    }
    foreach control {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Pins Misc/Instances/Blockages
                     Misc/Instances/Names {Misc/Scale bar}} {
        gui::set_display_controls $control visible false
    }

    # Pin group names outside the die
    set offset 7.0
    dict for {label xs} $pin_xs {
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}[dict get $pin_ys $label]]
        set y1 [tcl::mathfunc::max {*}[dict get $pin_ys $label]]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x1 < 1.0} {
            add_label -position [list [expr {-$offset}] $y] -anchor "right center" -color white -size 12 $label
        } elseif {$x0 > $die_x1 - 1.0} {
            add_label -position [list [expr {$die_x1 + $offset}] $y] -anchor "left center" -color white -size 12 $label
        } elseif {$y0 < 1.0} {
            add_label -position [list $x [expr {-$offset}]] -anchor "top center" -color white -size 12 $label
        } else {
            add_label -position [list $x [expr {$die_y1 + $offset}]] -anchor "bottom center" -color white -size 12 $label
        }
    }

    set band_x [expr {$die_x1 + 28.0}]
    gui::add_ruler $band_x [expr {$band_low / double($dbu)}] $band_x [expr {$band_high / double($dbu)}] band

    save_image -area [list -26.0 -12.0 [expr {$die_x1 + 38.0}] [expr {$die_y1 + 12.0}]] -width 1200 $::env(IMAGE)
} false
