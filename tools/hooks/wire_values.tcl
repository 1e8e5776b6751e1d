# laypnr: estimates follow the kit's extraction rules, which sign-off extracts with.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
