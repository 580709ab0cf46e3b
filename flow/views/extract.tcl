# Parasitics of the routed block

read_db $::env(VIEWS_DB)

# extract with the platform's rules
# The kit has one set of rules, so this one extraction serves every corner.
# The database's cut layers already carry the platform's via resistances.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
