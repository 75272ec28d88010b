include = "signoff/yvec_top.limits.toml"
design = "designs/yvec_top.json"
