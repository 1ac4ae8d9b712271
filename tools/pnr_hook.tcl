# Estimates follow the kit's extraction rules rather than the flat wire values.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# No limit asks for crosstalk cures, so repairs leave them out.
set_signoff_parts -noise_cures 0

# Nets of ports under case analysis keep all their loads in repair unless the
# repair is told to buffer them as well.
set ::case_port_repair {-case_ports}
