# bdof clock tree: set-up before the tree builder

set block [ord::get_db_block]

# Clock wires
# The tree is routed on M5 to M7, and the platform's clock estimate is far more resistive than M5.
set_wire_rc -clock -layer M5

# Clock gates at their registers
# Each unit's gate goes to the centre of its registers, so its branch starts among its loads and the enable
# comes from logic next to it. Detailed placement after the tree makes the place legal.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {$loads == 0} continue
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}

# Register files off the tree
# Their clock pins are taken off the clock net here and get a branch of their own once the register tree
# stands, because the tree builder would balance them with the registers.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
foreach entry $::macro_clock_pins {
    lassign $entry name pin
    [[$block findInst $name] findITerm $pin] disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] register file clock pins held off the tree"
