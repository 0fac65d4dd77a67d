# Parasitics of the routed bdof for hand-off, extracted with sign-off's rules and settings

# Layout from its DEF
# OpenROAD can't read the router's database, so the layout is read again from the flow's DEF with the
# platform's LEF files, as sign-off reads it.
source flow/corner_libraries.tcl
read_platform_lefs
read_def $::env(HANDOFF_DEF)

# Via resistance
# Neither the technology LEF nor the extraction rules give the cuts a resistance, so each cut layer gets
# the platform's ohms per cut, with V8's value for V9.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction
# The rules hold a single model, so one extraction serves the slow, typical and fast corners unscaled.
define_process_corner -ext_model_index 0 X
set platform $::env(FLOW_HOME)/platforms/asap7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set extracted $::env(HANDOFF_WORK)/extracted.spef
write_spef $extracted

# Header and name map
# The time stamp is cleared so that the same layout gives the same files. A slash in a flat name would be
# read as a hierarchy divider, so it stops the script instead.
set source [open $extracted]
set header {}
set body 0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line] || [string match {\*PORTS*} $line]} {
        break
    }
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    } elseif {[regexp {^\*[0-9]+ (\S*[^\\/]/\S*)} $line -> name]} {
        error "handoff_spef: the name $name holds a slash"
    }
    lappend header $line
    set body [tell $source]
}
if {[eof $source]} {
    error "handoff_spef: no nets in $extracted"
}

# One file for each corner
foreach corner {ss tt ff} {
    seek $source $body
    set target [open $::env(HANDOFF_DIR)/bdof_$corner.spef w]
    puts $target [join $header \n]
    fcopy $source $target
    close $target
}
close $source
file delete $extracted
