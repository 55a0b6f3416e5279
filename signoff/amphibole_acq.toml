# ----------------------------------------------------------------------------
# amphibole_acq.toml
# Sign-off configuration of the base grade
# ----------------------------------------------------------------------------

# The layout is closed at the fast grade, and the same GDS is judged here
# against the base grade's limits at 1,473.12 MHz. Everything but the limits,
# the design description and the grade of the modes is shared with the fast
# grade's configuration.
include  = [
    "signoff/amphibole_acq.limits.toml",
    "signoff/power_sources.toml",
    "signoff/amphibole_acq.common.toml",
]
design   = "design.json"
patience = 3                            # about 90,000 cells in one level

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
