# -----------------------------------------------------------------------------
# settings_wide.tcl
# Outline settings of the wide derivative lielupe_ce-wide
# -----------------------------------------------------------------------------
# Sourced after settings.tcl. Each value here replaces the release's, and
# every other setting stays the release's.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 692 rows by 4,459 sites, the smallest core at aspect 1.29 that the current
# netlist fills to 53%.
set core_width            240.786
set core_height           186.84

# The spare width of the macro row goes to the four channels, and the end
# columns keep the release's 15 um.
set sram_channel          19.278

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The outline of release 1.0 does not fit, so every pin is placed afresh.
set pin_source            ""

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The lower logic band takes four rows of clusters and the wider one ten
# columns, so every band register stays within 17.6 um of a cluster.
set spare_band_columns    10
set spare_band_rows       4

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# The SRAM branch spans a row 37 um wider, which makes it slower, so the
# search also tries a tap one level higher.
set sram_branch_depths    {3 4 5 6}

# The derivative matches the cfg_clk chain at FF as well as at SS.
set latency_match_corners {slow fast}
