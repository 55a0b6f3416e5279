# ----------------------------------------------------------------------------
# amphibole_acq_fast.toml
# Sign-off configuration of the fast grade
# ----------------------------------------------------------------------------

include  = [
    "signoff/amphibole_acq_fast.limits.toml",
    "signoff/power_sources.toml",
    "signoff/amphibole_acq.common.toml",
]
design   = "design_fast.json"
patience = 3                            # about 90,000 cells in one level

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amphibole_acq.sdc"]
vars = { ACQ_MODE = "func", ACQ_GRADE = "fast" }

[[mode]]
name = "shift"
sdc  = ["constraints/amphibole_acq.sdc"]
vars = { ACQ_MODE = "shift", ACQ_GRADE = "fast" }
