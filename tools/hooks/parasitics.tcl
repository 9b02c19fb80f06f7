# laypnr estimates wires from set_wire_rc alone until it has the extraction rules, and then foretells extraction.
# Without them the estimates put more load on short nets than extraction finds, which left hold into the SRAMs
# about 0.2 ns short on the routed block.
set_extraction_rules_file $::platform/rcx_patterns.rules
