include = "signoff/mrigal_slc.limits.toml"
