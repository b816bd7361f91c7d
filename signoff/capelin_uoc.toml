# ==============================================================================
# capelin_uoc.toml   Sign-off configuration of the Capelin-UOC block
# ==============================================================================

include = "signoff/capelin_uoc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/capelin_uoc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/capelin_uoc.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the 16 chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Bits 61 to 49 of a fetch block or configuration packet are reserved by the
# fetch interface and are ignored.
[[allow]]
what   = "unread_input"
names  = ["fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]", "fb_data[56]", "fb_data[57]", "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]"]
reason = "reserved bits of the fetch-block and configuration-packet formats, ignored by the block"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Reset and both flush requests come from the core's own clock domain and
# carry input delays, so the crossings check takes them as synchronous. A run
# without entries for them flagged nothing, and none is listed.

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Supply enters only at the bump pads. The grid script makes each pad a block
# pin of VDD or VSS on M9, so the drop run is fed there. Should the pads stop
# being pins, their centres (the grid log's BUMP lines) go here as
# sources.VDD and sources.VSS, each a list of ["M9", x, y].
# The power check takes the workload run's sustained hit window only, the
# specified peak, and leaves out reset, the warm-up misses and the drain.
[power]
mode    = "func"
from_ns = "hit_window_start_ns"
to_ns   = "hit_window_end_ns"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each patch breaks one rule that a directed case or the scoreboard's check
# after a code-write flush was written for, and names the run that must fail.
[[fault]]
patch = "tests/faults/late_lookup_result.patch"
fails = "bench:run/test=fill,seed=6"

[[fault]]
patch = "tests/faults/victim_mask.patch"
fails = "bench:run/test=fill,seed=6"

[[fault]]
patch = "tests/faults/request_withdrawn.patch"
fails = "bench:run/test=commit,seed=10"

[[fault]]
patch = "tests/faults/committed_line_built.patch"
fails = "bench:run/test=commit,seed=10"

[[fault]]
patch = "tests/faults/stale_head_result.patch"
fails = "bench:run/test=code,seed=4"

[[fault]]
patch = "tests/faults/flush_keeps_way.patch"
fails = "bench:run/test=fill,seed=6"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views in views/ equal those that make views writes from the final
# database (views/README.rst names the run).

[[rebuilt]]
committed = "views/capelin_uoc.lef"
built     = "build/views/capelin_uoc.lef"

[[rebuilt]]
committed = "views/capelin_uoc_SS.lib"
built     = "build/views/capelin_uoc_SS.lib"

[[rebuilt]]
committed = "views/capelin_uoc_TT.lib"
built     = "build/views/capelin_uoc_TT.lib"

[[rebuilt]]
committed = "views/capelin_uoc_FF.lib"
built     = "build/views/capelin_uoc_FF.lib"

[[rebuilt]]
committed = "views/bump_plan.csv"
built     = "build/views/bump_plan.csv"
