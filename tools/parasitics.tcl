# Wire parasitics for estimates in the place-and-route steps
# With the platform's layer values alone, the estimate at global route put the SRAM clock pins
# 10 % later than extraction of the routed layout, and after some of their read registers. With
# the extraction rules it came within 2 %. -flow keeps the rules when a platform script sets
# layer values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
