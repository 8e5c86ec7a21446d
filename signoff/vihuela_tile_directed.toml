# ------------------------------------------------------------------------
# vihuela_tile_directed.toml    Release 1.0 tile with its directed testbench
# ------------------------------------------------------------------------

# The tile's release 1.0 configuration, which includes the locked limits,
# with the directed runs that hold for release 1.0 beside the tile
# testbench. The runs reset_raise_lower and lower_held expect ECO 1's rule
# and stay in signoff/vihuela_tile_eco1_directed.toml. Use it with --only
# for the function checks, since an extra bench does not count at a release.
include = "signoff/vihuela_tile.toml"

# ------------------------------------------------------------------------
# Directed testbench
# ------------------------------------------------------------------------

[[extra_bench]]
top      = "vihuela_tile_directed_tb"
files    = ["tb/tile/tile_fabric.sv", "tests/benches/vihuela_tile_directed_tb.sv"]
plusargs = [
    "+test=drain_unselected +seed=23",
    "+test=clear_last_slot +seed=24",
]
