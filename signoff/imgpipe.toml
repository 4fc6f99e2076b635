# ----------------------------------------------------------------------------
# imgpipe.toml : sign-off of the full-size image pipeline
# ----------------------------------------------------------------------------

include = "signoff/imgpipe.limits.toml"
design  = "designs/imgpipe.json"

[vars]
start = "build/imgpipe/full/results/asap7/imgpipe/base"
run   = "build/imgpipe/full/results/asap7/imgpipe/base"

[files]
synth = "$start/1_2_yosys.v"
odb   = "$run/6_final.odb"
gds   = "$run/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/imgpipe/func.sdc"]

[[mode]]
name = "test"
sdc  = ["flow/imgpipe/test.sdc"]

# ============================================================================
# Macros and power
# ============================================================================

[[macro]]
name = "fakeram7_256x32"

[power]
workload = "test=frames"

[frozen]
start  = "$start/6_final.odb"
keep   = ["logic", "ports", "pins", "outline"]
reason = "a post-route recovery changes sizes and flavors only"
