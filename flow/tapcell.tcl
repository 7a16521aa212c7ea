# Taps

source flow/common.tcl
open_stage 2_3_scan

# Tap every 25 um, staggered by row, which keeps every cell inside the 30 um rule
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 14

global_connect
report_core_usage
save_stage 2_4_tapcell
