include = "signoff/hqr_top.limits.toml"
design = "designs/hqr_top.json"

[[macro]]
name = "fakeram_256x64"
