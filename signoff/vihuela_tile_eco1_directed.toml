# ------------------------------------------------------------------------
# vihuela_tile_eco1_directed.toml    ECO 1 tile with its directed testbench
# ------------------------------------------------------------------------

# The tile's ECO configuration, which includes the locked limits, with the
# directed testbench beside the tile testbench. Use it with --only for the
# function checks, since an extra bench does not count at a release.
include = "signoff/vihuela_tile_eco1.toml"

# ------------------------------------------------------------------------
# Directed testbench
# ------------------------------------------------------------------------

[[extra_bench]]
top      = "vihuela_tile_directed_tb"
files    = ["tb/tile/tile_fabric.sv", "tests/benches/vihuela_tile_directed_tb.sv"]
plusargs = [
    "+test=reset_raise_lower +seed=21",
    "+test=lower_held +seed=22",
    "+test=drain_unselected +seed=23",
    "+test=clear_last_slot +seed=24",
]
