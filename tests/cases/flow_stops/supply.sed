# ============================================================================
# supply.sed
# Power grid that never joins the macros' supply bars
# ============================================================================

/add_pdn_connect -grid macros -layers {M4 M5}/d
