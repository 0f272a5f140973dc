# Analysis only, not a sign-off configuration: the power check of udc_remap over one phase of the workload
# run, the two frames, from their first beat to the last emitter word checked. The times are the workload run's, as its log prints them
include = ["signoff/udc_remap.toml"]
name = "udc_remap_frames"

[power]
from_ns = 82659
to_ns = 148318
