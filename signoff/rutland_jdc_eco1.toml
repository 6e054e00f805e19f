include = "signoff/rutland_jdc.limits.toml"
name = "rutland_jdc_eco1"
design = "eco/rutland_jdc_eco1.json"
