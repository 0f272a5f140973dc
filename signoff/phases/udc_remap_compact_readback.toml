# Analysis only, not a sign-off configuration: the power check of udc_remap_compact over one phase of the workload
# run, the read-back of the bank 0 entries after the frames, over APB. The times are the workload run's, as its log prints them
include = ["signoff/udc_remap_compact.toml"]
name = "udc_remap_compact_readback"

[power]
from_ns = 148318
to_ns = 163487.5
