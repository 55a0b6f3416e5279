# ----------------------------------------------------------------------------
# rehearsal.toml
# Sign-off of the metal-only change rehearsal, base grade
# ----------------------------------------------------------------------------

include  = ["signoff/amphibole_acq.limits.toml"]
name     = "amphibole_acq-rehearsal"
design   = "design.json"
patience = 3                            # about 90,000 cells in one level

# make rehearsal copies the ECO stage's final database and DEF into the
# folder and edits the copy. The start is that copy, so a later flow run
# cannot change it under the result.
[files]
def = "build/rehearsal/metal_fix.def"

# The kit's macros, for their LEF views
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"

[[macro]]
name = "fakeram7_256x32"

# A metal-only change: the same cells in the same places, fill included.
[frozen]
start = "build/rehearsal/metal_fix_start.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amphibole_acq.sdc"]
vars = { ACQ_MODE = "func", ACQ_GRADE = "base" }

[[mode]]
name = "shift"
sdc  = ["constraints/amphibole_acq.sdc"]
vars = { ACQ_MODE = "shift", ACQ_GRADE = "base" }
