# ============================================================================
# settings.tcl : flow settings by stage and revision
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set sram_cells    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set slow_corner   slow_1p08V_125C
set site          CoreSite
set row_height    3.78

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
# corner  cells            SRAMs
set corners {
  slow    {slow_1p08V_125C  slow_1p08V_125C}
  fast    {fast_1p32V_m40C  fast_1p32V_m55C}
}
# The kit's rules hold one nominal set. Maximum and minimum RC keep the
# extracted resistance and scale every capacitance by 12 %, through the
# SPEF's capacitance unit, which matches sign-off's slow and fast files of
# the same database value for value.
# corner  capacitance
set extraction_scales {
  slow    1.12
  fast    0.88
}

# Wire capacitance of the placement estimates against extraction. On the
# routed and repaired A0 of run G (round two), the extracted wire
# capacitance of 4,663 sampled nets was 1.09 to 1.16 times the placement
# estimate with the platform's wire figures, in every length class from
# under 50 um to over 800 um (median 1.10; clock nets 1.15), and sign-off
# then reads 1.12 times more at its slow corner. Repair therefore left
# long two-pin nets of its own buffers at 0.40 to 0.44 pF against 0.3 pF.
# Every estimate takes the platform's figures times the fit times the
# corner's extraction scale (scripts/wire_cap_fit.tcl measures the fit).
set wire_cap_fit {
  signal  1.10
  clock   1.15
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps  7142
set dont_use_cells   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline at RTL freeze, derived from the standard-cell area after the
# first full pass's clock trees and repair (make cts on commit d306868,
# build a0, 7_cts.odb), tie cells included:
#
#   standard-cell area A, 82,710 cells, 2,279 of them ties   1,629,919 um2
#   B0 core less macros at 54 %, A / 0.54                    3,018,369 um2
#   B0 core, plus 889,114 um2 of macros                      3,907,483 um2
#   (2H - 23.04)(H - 22.68) = core area                      H = 1,414.9 um
#
# B0's die height is 7k rows and A0's 8k rows, so that the strip that B0
# gives up is k whole rows. H needs k = 53.5: k = 54 gives 52.6 % and
# k = 53 gives 55.3 %, over the target, so k = 54. The B0 die is 2,857.68 x
# 1,428.84 um, its core 2,834.64 x 1,406.16 um, and the A0 die is 1,632.96 um
# high with a strip of 204.12 um.
set b0_die         {0 0 2857.68 1428.84}
set strip_height   204.12
set core_margin_x  11.52
set core_margin_y  11.34

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Below the macros only Metal5 is free, and it runs east-west, so no net can
# cross a row of macros north to south. The rows therefore stand where
# nothing has to cross them: along the north and south edges of the B0
# core, pins inward, and as one back-to-back pair flush with the east edge
# between the two ports' regions. Each port's four banks face its own
# region, the bank pairs (0, 1) and (2, 3) side by side, and the west part
# of the middle stays open for the command unit and every north-south net.
# The edge rows leave an entry gap after their first macro, where the clock
# and the south pins come in and the north pins leave.
#
# row  instances (west to east)                                           place   orient
set macro_rows {
  N  {u_command.u_status.u_sense.u_sram u_port0.u_segbuf.u_bank0.u_sram u_port0.u_segbuf.u_bank1.u_sram}    north   R0
  U  {u_port0.u_segbuf.u_bank2.u_sram u_port0.u_segbuf.u_bank3.u_sram}                                      upper   MX
  L  {u_port1.u_segbuf.u_bank2.u_sram u_port1.u_segbuf.u_bank3.u_sram}                                      lower   R0
  S  {u_command.u_status.u_context.u_sram u_port1.u_segbuf.u_bank0.u_sram u_port1.u_segbuf.u_bank1.u_sram}  south   MX
}

# The middle pair sits halfway between the edge rows, so that both ports'
# regions get the same height. The kit's notes report ten SRAMs that failed
# global routing with 20 um halos and passed with 40 um, so every edge that
# faces logic keeps 30 um clear.
set entry_gap       190.0
set macro_spacing   2.4
set middle_channel  100.0
set macro_halo      30.0

# Cells of each drive port are held between its banks. A pattern matches
# the registers and the cells that keep their unit's name.
# pattern       region
set port_regions {
  u_port0.*     north
  u_port1.*     south
}

# A TopMetal1 strap that overlaps a macro's keep-out by a sliver gets no via
# to the macro's Metal5 straps, so every macro edge is moved at least this
# far from the nearest strap edge.
set strap_clearance 3.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2

# Spans are in um along the edge from the die's south or west corner. The
# west span is centred on the middle pair (y 712.2), each east span on its
# port's region between the edge row and the pair (port 0: y 831.0 to
# 1,296.5, port 1: y 130.1 to 593.5), and the north and south pins lie in
# the entry gaps of the edge rows (x 796.0 to 986.0).
# edge    patterns                                          span
set pin_edges {
  west    {usb_*}                                            {412.0 1012.0}
  east    {sata0_*}                                          {904.0 1224.0}
  east    {sata1_*}                                          {202.0 522.0}
  north   {mcu_rx_* mcu_tx_*}                                {812.0 980.0}
  south   {clk rst_n mcu_clk mcu_rst_n test_mode scan_en scan_in* scan_out*} {812.0 980.0}
}

# The core clock enters in the middle of the south entry gap, under its
# trunk, and the channel clock just west of it.
set clock_pins {
  clk      896.0
  mcu_clk  872.0
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Offsets are to a strap's centre line, from the core's lower left corner.
# TopMetal1 pairs start with VDD at x = 20.0 um from the die's west edge.
set rail_width           0.44
set strap_tm1_width      2.2
set strap_tm1_pitch      75.6
set strap_tm1_offset_die 20.0
set strap_tm1_offset     [expr {$strap_tm1_offset_die - $core_margin_x}]

# A Metal5 strap over a Metal1 rail blocks that rail's via stacks to
# TopMetal1, so the logic's straps lie midway between two rails, 0.67 um
# clear of each.
set strap_m5_width       2.0
set strap_m5_pitch       60.48
set strap_m5_offset      [expr {5.5 * $row_height}]

# SRAM straps, centred at these distances from the pin edge, cross VDD! and
# VDDARRAY! with VDD and VSS! with VSS.
set sram_m5_width        2.0
set sram_m5_straps {
  RM_IHPSG13_1P_256x64_c2_bm_bist  {VDD {12 64 100} VSS {30 82 110}}
  RM_IHPSG13_1P_64x64_c2_bm_bist   {VDD {12 55}     VSS {30 42}}
}
set supply_top_layer     TopMetal1

# The chip grid over the block, from the specification's power grid
# section: TopMetal2 straps east to west, centred from the die's south edge
# (the same in A0 and B0). The block is fed where they cross its TopMetal1
# straps of the same net (scripts/feed_points.py).
set chip_tm2_width       10.0
set chip_tm2_pitch       151.2
set chip_tm2_vdd_offset  40.0
set chip_tm2_vss_offset  115.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.65
set utilization_target   54

# Legalization searches up to 1,000 um along and 200 um across the rows,
# against the default 500 sites by 100 rows, since hold repair after the
# tree can crowd a spot past the default's reach (DPL-0036).
set legalize_displacement {1000 200}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree buffers are sg13g2_buf_8, whose input loads a net half as much as
# sg13g2_buf_16's, so that more of them share a net within 0.3 pF.
set cts_leaf_buffer      sg13g2_buf_8
set cts_tree_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_max_wire_length  800

# Leaf nets reach at most this far from their buffer (um). Leaves of up to
# 800 um read 167.5 ps of clock slew at the typical corner at a register of
# run G (round two) against 150 ps; the split of such nets on the routed
# database mended most but not all. A leaf of 400 um has a quarter of the
# wire's own RC delay.
set cts_leaf_reach       400

# SRAM clock pins lead the registers at their pins by this window at the
# slow corner (ns), so that DOUT has more of the cycle.
set sram_clock_lead       {0.5 0.8}
set sram_clock_buffer     sg13g2_buf_2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair works on every failing endpoint from RTL freeze on.
set setup_margin             0.0
set setup_repair_tns_percent 100
set setup_repair_passes      100
set hold_margin              0.03
set hold_max_buffer_percent  20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_bottom_layer  Metal1
set signal_top_layer     Metal5
set route_bottom_layer   Metal2

# Share of each layer's tracks held back in global routing. The kit's notes
# give 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. In the outline of RTL
# freeze those left 599 of overflow, most of it horizontal, in the port 0
# region west of the middle pair, where each TopMetal1 strap's via stacks
# take horizontal tracks, while Metal4 was used to only 25 %. The two
# horizontal layers are therefore held back less, and Metal2 a little less
# for the pin nets at the pair's corners.
set route_reductions {
  Metal2  0.55
  Metal3  0.35
  Metal4  0.15
  Metal5  0.10
}

# Rip-up rounds after the first route. Five left 14 of overflow at the
# west end of the middle pair, and 30 cleared it in nine rounds. The earlier
# limit of five was set while the tool's tree added non-default rules that
# the router kept dropping and starting again (GRT-0273); the own tree adds
# none.
set route_congestion_iterations 30

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains          16
set scan_chains_mcu      {15}
