source flow/settings.tcl
read_views
read_db $results/9_r131.odb
source $platform/setRC.tcl

# The flow's own extraction of the changed layout, for the clock and hold
# reports; sign-off extracts it again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_r131.spef
