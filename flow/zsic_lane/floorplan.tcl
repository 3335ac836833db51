# two rows of lanes and one band period of channel match the basis unit's height
set height_periods 15

set pin_sides {
  top {y_*}
  bottom {cl_*}
  left {bv_* sv_* clk rst_n scan_*}
}
set pin_buses {y_data* cl_data* bv_data* sv_wdata* sv_rdata* sv_addr*}

source flow/scripts/partition.tcl
