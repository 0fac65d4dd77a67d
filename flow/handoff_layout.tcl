# Layout views of the routed bdof for hand-off

read_db $::env(HANDOFF_DATABASE)
set out $::env(HANDOFF_DIR)

# Abstract
# The block owns every layer over its outline, so each layer in use is blocked whole instead of shape by shape.
write_abstract_lef -bloat_occupied_layers $out/bdof.lef

# Netlists
# Fill, decap and tap cells carry no logic, so the logical netlist leaves them out. The physical netlist
# keeps every cell with its supply connections, as LVS at the top needs it.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $out/bdof.v
write_verilog -include_pwr_gnd $out/bdof_physical.v
