# Scan flops for bdof, before placement

set block [ord::get_db_block]
set db [ord::get_db]

# Flops that stay plain
# Synchronizer and reset synchronizer stages stay off the chains, so they keep their plain cell.
set plain_patterns {
    {^u_rst_(core|port|csr|pt)[./]}
    {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*[./]}
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the scan_en port drives no net"
}

# Candidates by master
set flops {}
set plain 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set name [$inst getName]
    set is_plain 0
    foreach pattern $plain_patterns {
        if {[regexp $pattern $name]} { set is_plain 1 }
    }
    if {$is_plain} {
        incr plain
        continue
    }
    lappend flops [list $name $inst [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]]
}

# Swap
# The kit's scan flop has two more pins than its plain twin, so the master can't be swapped in place.
# Each flop is rebuilt under its own name with the same nets on D, CLK and QN. Until the chains are
# stitched the scan input takes the D net, so the flop loads D whatever the enable, with no tie cell
# whose scattered loads repair would buffer.
set count 0
foreach entry [lsort -index 0 $flops] {
    lassign $entry name inst twin
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr count
}
puts "Scan swap: $count flops now scan flops, $plain synchronizer flops kept plain"
