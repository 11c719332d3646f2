# Fruitane-JDM flow settings, by stage

set design fruitane_jdm
set result_dir [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set report_dir $result_dir/reports

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The kit's own SRAM views come first: the platform's copies of the 256x48 and
# 256x64 Liberty give A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair.
set sram_dirs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram $platform_dir]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.
# Extracted capacitance is scaled by corner as sign-off scales it.
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C capacitance 1.12}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C capacitance 0.88}
}
set typical_corner {cells typ_1p20V_25C macros typ_1p20V_25C capacitance 1.0}

# Synthesis
set clock_period_ps 7142
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_registers 8
set abc_script [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "$::env(FLOW_HOME)/scripts/abc_area.script"}]
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_antennanp
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set synth_units {jdm_ingest jdm_estimator jdm_prewhitener jdm_trellis jdm_traceback jdm_output_buffer}

# Floorplan: an L-shaped core, a bounding box of 1.5:1 whose north-east corner is
# left to the chip as a notch. The outline is fixed at RTL freeze, where the
# first synthesis of the frozen RTL filled the L to 53%, so a later change of
# synthesis cannot move it.
set core_width 2999.52
set core_height 1999.62
set target_utilization 0.53
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set site_width 0.48
set row_height 3.78
set die_margin_x 4.8
set die_margin_y 3.78

# Macros: halo on the pin edge, keep-out on the other edges, channels between them.
# A row is cut where it enters the keep-out, and a cell's NWell reaches 0.39 um
# past the row's long edge and 0.30 um past its ends, so 2.2 um leaves the
# 1.8 um of NW.b1 between the rows' wells and the SRAM's. Sign-off's black box
# of an SRAM keeps its wells but not their ties, so it reads them as other
# nets: at 2.0 um the row under u_decision1 had its well 1.79 um from the bank
# (R6).
set macro_halo 40.0
set macro_side_keepout 2.2
set macro_room 260.0
set macro_row_gap 44.52
set macro_south_gap 49.52

# The lower decision bank stops short of the notch's vertical edge. Flush with
# it, the bank walled the arm off from the strip under the notch, and global
# routing took nets from one to the other round the bank's west end. A 60 um
# slot was still too narrow: the nets with the longest detours in R6, clock
# nets among them, all started in it.
set notch_corner_channel 120.0

# Placement density allowed in the traceback room, in percent
set traceback_room_density 30

# Pins
set pin_south_margin 4.0
set west_pin_window {130.0 370.0}
set notch_pin_run 250.0

# Inputs that the constraints bound with set_max_delay instead of a port budget
set asynchronous_inputs {rst_core_n rst_chan_n}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set global_route_adjustment 0.3

# Global routing for the detailed router. Metal2 and Metal3 carry most of the
# demand, so they keep more room free, which the detailed router needs to
# close. At 0.6 and 0.45 the global router needed 28 extra rounds to clear
# its overflow and sent 379 nets over five times their span round the trellis
# rooms, and setup read -9 ns before repair (R6). At 0.45 and 0.35 it needed
# 18, and setup read -4.9 ns.
set route_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 50
# Nets on the worst paths keep their way through congestion
set route_critical_nets 10
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Power grid. Each net has a TopMetal1 pin strap every 37.8 um, so every row
# in a channel of 40 um between macros meets both nets. The chip's TopMetal2
# straps are planned as VDD and VSS pairs every 75.6 um, so each pin strap is
# fed every 75.6 um along its length.
set rail_width 0.44
set pin_strap_width 3.0
set pin_strap_pitch 37.8
# Two cut columns in each stack from a rail to a strap. The full width of the
# strap took 14% of the vertical tracks on Metal2 and Metal4 for a drop of
# 1 mV, and a stack carries only a few microamperes.
set pin_strap_via_columns 2
set pin_strap_offset 13.6
set chip_strap_pitch 75.6
set chip_strap_offset 37.8
set macro_strap_width 2.0
set macro_strap_pitch 12.0
set macro_strap_offset 4.0

# Placement
set place_density 0.62
set detail_max_displacement {500 100}
set setup_margin 0.0

# Clock tree. The kit's fanout limit of 8 binds clock nets too, so leaf
# clusters hold at most 8 sinks.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
# A unit clock split by a macro gets a buffer for each side before the tree
# is built (see the tree stage). The tree builder skips a net that already
# holds a buffer of its own list (CTS-0105), so the side buffer is a buf_2,
# which it treats as a sink with a subtree of its own, as it does a clock
# gate.
set cts_side_group_min 32
set clock_side_buffer sg13g2_buf_2
# Sinks on clock nets that span more than 300 um get a leaf buffer. Such a
# net, routed with a detour of three times its span, has about 1 mm of wire
# and 100 ps of RC delay, which is the slew limit of 150 ps at the typical
# corner with the driver's share. In run Y this took 271 buffers for 367 of
# the 12,500 sinks.
set clock_leaf_buffer sg13g2_buf_8
# The routed repairs hold clock nets to the after-ECO transition of 0.8 ns,
# not the base's 1.2 ns, because the ECO keeps the tree as it is. On F9's
# base the ECO left seven leaf-buffer inputs of the tree between 0.80 and
# 0.88 ns at the slow corner, which it may not touch (E5). The limit is the
# flow's own (repair_routed.tcl) and is not written into the constraints
# file.
set clock_net_transition 0.8
set clock_sink_span_limit 300
# Buffers every 100 um made the trellis subtree 15 levels deep across its
# 1.8 mm; at 400 um it is 6 to 7 levels and the tree 1 ns shorter.
set cts_buffer_distance 400
set cts_branch_buffer_distance 100

# Each SRAM's clock pin leads the mean clock arrival at its read register by
# this much, within the tolerance
set sram_clock_advance 0.5
set sram_clock_tolerance 0.08
set sram_clock_tap_allowance 0.3
set sram_clock_buffer sg13g2_buf_8
set sram_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Timing repair after the tree, at both corners
set hold_margin 0.05

# Repair after detailed routing, on extracted parasitics. The margins keep
# slews and loads clear of the limits once the changed nets are routed.
set route_repair_slew_margin 15
set route_repair_cap_margin 15
set violator_list_length 5000

# The last routed pass takes nets within this share of their limits (percent).
# In F10 two pins read 1.207 ns and an SRAM output 64.98 fF at sign-off after
# the second repair, where the flow's own extraction gave the same values.
set route_fix_select_margin 2
set route_fix_load_margin 10
