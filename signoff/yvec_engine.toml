include = "signoff/yvec_engine.limits.toml"
design = "designs/yvec_engine.json"
