# Rate control and mode decision block after ECO 1, 1.0 GHz grade: the limits of rcmd.
include = "signoff/rcmd.limits.toml"
