include = "signoff/hqr_node.limits.toml"
design = "designs/hqr_node.json"
