source $::env(FUNC_SDC)

# The flow leaves scan_en free, so that the enable tree is buffered and the
# shift paths get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
