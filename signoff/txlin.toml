include = "signoff/txlin.limits.toml"
design  = "design.json"

[files]
synth = "build/txlin/synth/txlin.v"
odb   = "build/txlin/final/txlin.odb"
gds   = "build/txlin/final/txlin.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txlin_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txlin_shift.sdc"]

# ----------------------------------------------------------------------------
# Knot memory
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.sv"]
