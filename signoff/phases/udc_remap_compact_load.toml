# Analysis only, not a sign-off configuration: the power check of udc_remap_compact over one phase of the workload
# run, the table load over APB, reset included, up to the first frame's first beat. The times are the workload run's, as its log prints them
include = ["signoff/udc_remap_compact.toml"]
name = "udc_remap_compact_load"

[power]
from_ns = 0
to_ns = 82659
