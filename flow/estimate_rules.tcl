# ============================================================================
# estimate_rules.tcl  Wire estimates from the extraction rules
# ============================================================================

# The platform's layer values were fitted on other designs and take no
# account of a net's width and spacing, so the clock nets under their
# double-spacing rules were read about 20% heavier at global route than
# extraction finds them. The estimates of every stage are made from the
# extraction rules that the final extraction and sign-off use, and stay so
# when a step sources the platform's values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
