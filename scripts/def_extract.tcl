# A layout's DEF read back as sign-off reads it, and extracted with the kit's rules, so that
# scripts/spef_open.py can judge the wiring that the DEF gives. DEF_IN, SPEF_OUT, and LEFS with
# the technology LEF first.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
