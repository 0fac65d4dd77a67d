# bdof global route: repair settings ahead of the stage's own repairs

if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}
