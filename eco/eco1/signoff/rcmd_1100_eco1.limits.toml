# Rate control and mode decision block after ECO 1, 1.1 GHz speed grade: the limits of rcmd_1100.
include = "signoff/rcmd_1100.limits.toml"
