# ============================================================================
# ferrara_cce.toml           Sign-off configuration of ferrara_cce
# ============================================================================

include = "signoff/ferrara_cce.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"
