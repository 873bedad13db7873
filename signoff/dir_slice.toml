include = "signoff/dir_slice.limits.toml"
design = "design.json"
