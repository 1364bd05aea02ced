# Estimates from the kit's extraction rules
# Sourced by the top's global route stage after the platform's wire values: the layout tool then
# estimates each wire from the rules that the final extraction uses, in place of the platform's
# averaged layer values. On release_05's routed top, the error of the partitions' offsets against
# sign-off spread over 2.7 ps with the rules and over 13.3 ps with the layer values, which also
# read the top's register tree 41.7 ps late at SS (excerpts/top_20_estimates.log).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
