# Tile of the 56 GBd grade, with its spare cells placed before routing
include = ["signoff/dfe_tile_g56.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile_g56.timing.toml"]
design = "designs/dfe_tile_g56.json"

[files]
synth = "build/synth_tile_g56/dfe_tile.v"
def = "build/dfe_tile_g56/final.def"
gds = "build/dfe_tile_g56/final.gds"

# The grade's tile keeps release 1.3's outline, so that the lane's geometry,
# which follows from the tile's abstract, stays the same.
[[goal]]
figure = "die_area_um2"
min = 3350
max = 3490
