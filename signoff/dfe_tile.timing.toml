# Tile of the 53.125 GBd grade: modes and port budgets

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile.shift.sdc"]

# Port budgets of the tile, derived from the lane's (constraints/dfe_tile.func.sdc).
# Shift mode keeps the functional figures, since the wires outside the tile
# are the same (constraints/dfe_tile.shift.sdc); scan_en is held there.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "x_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "scan_in"
modes = ["func", "shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "ov_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = "sel_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "td_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "hyp_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cw_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cc_clear_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cc_count_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cc_index_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "ctl_enable_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "mon_symbol_i"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "td_o"
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "cc_data_o"
modes = ["func", "shift"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "map_o"
modes = ["func", "shift"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "dec_o"
modes = ["func", "shift"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "err_o"
modes = ["func", "shift"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "mon_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "scan_out"
modes = ["func", "shift"]
output_ns = [0.0, 0.505]
