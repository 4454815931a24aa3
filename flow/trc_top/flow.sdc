source [file normalize $::env(FUNC_SDC_FILE)]

# scan_en is left free in the flow so that shift paths get hold repair at the functional clock
unset_case_analysis [get_ports scan_en]
