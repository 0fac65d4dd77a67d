# bdof power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins, so the drop is counted from there down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The block draws about 230 mW at the slow corner, most of it in the register files' views, so M7 to M9
# stand twice as dense as a stock grid. M5 and M6 keep their pitch, because a denser M5 cost the scan
# enable's tree 34 ps at global route.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0

# Vias
# The default via arrays from V6 up stand closer than the deck's cut spacing allows, so those
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are M4 bars across the whole macro, which the core's M5 straps cross.
define_pdn_grid -name regfile -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
# The register files draw their current through their M4 bars, so they get M5 straps of their own.
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
