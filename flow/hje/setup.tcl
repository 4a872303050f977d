# Engine settings

# Clock
set period_ps 909

# Outline
# The core is sized from release 1.1's routed cell area in base, taps
# included (6,053.3 + 120.1 um2), and the spare cells, whose area the
# floorplan adds from the mix below (Hash join engine plan, section Outline).
set routed_cell_area 6173.4
set target_utilization 0.51
set aspect_ratio 2.5
set core_margin 2.16
set west_strip 8.0
set east_strip 12.0
set bank_channel 12.0
set directory_channel 8.0
set macro_halo 1.0
set group_gap_min 1.0

# Spare cells (Hash join engine plan, section Spare cells)
# A cluster serves a change of about 20 gates and a few registers: each kind
# with its count and the tie that holds its inputs, in the flavour that a
# metal-only change must live with. Clusters sit on a grid of columns by
# rows over the band, one in each strip beside the macro row, and one at
# each region of registers below, kept the band margin clear of the macros.
set spare_flavour L
set spare_mix {
  nand2 NAND2xp5 4 hi
  nor2 NOR2xp33 4 lo
  inv INVx1 4 lo
  buf BUFx2 2 lo
  aoi22 AOI22xp5 2 hi
  oai22 OAI22xp5 2 lo
  flop SDFHx1 2 lo
}
set spare_grid {8 3}
set spare_band_margin 3.0
set spare_regions {
  axi_slave {registers.*_sample* registers.s_axi_* registers.*_check* registers.write_*}
  axi_readout {registers.readout* registers.*_clear*}
  stage1_control {stage1.queue.free_count* stage1.queue.full* stage1.queue.out_valid*
    stage1.queue.read_slot* stage1.queue.write_slot* stage1.freeze* stage1.hold_full*
    stage1.in_take* stage1.pair_active* stage1.c1_valid* stage1.c2_valid*}
  stage1_counters {stage1.match_count* stage1.stall_count* stage1.probe_count*}
  stage2_control {stage2.queue.free_count* stage2.queue.full* stage2.queue.out_valid*
    stage2.queue.read_slot* stage2.queue.write_slot* stage2.freeze* stage2.hold_full*
    stage2.in_take* stage2.pair_active* stage2.c1_valid* stage2.c2_valid*}
  stage2_counters {stage2.match_count* stage2.stall_count* stage2.probe_count*}
  stage3_control {stage3.queue.free_count* stage3.queue.full* stage3.queue.out_valid*
    stage3.queue.read_slot* stage3.queue.write_slot* stage3.freeze* stage3.hold_full*
    stage3.in_take* stage3.pair_active* stage3.c1_valid* stage3.c2_valid*}
  stage3_counters {stage3.match_count* stage3.stall_count* stage3.probe_count*}
  result_credits {result.credit* result.pending* result.in_take* result.peer_sample*
    result.result_up* result.up_before* result.result_valid*}
  load_parser {loader.header_* loader.segment_* loader.in_segment* loader.load_*
    loader.write_index* loader.write_stage* loader.write_table* loader.first_sample*
    loader.last_sample* loader.valid_sample* loader.tables_valid* loader.ready_before*}
}

# Second revision band and the pins kept out of it
set r2_free_share 0.09
set pin_top_fraction 0.10
set band_utilization_limit 0.65

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Scan
# The reset synchronizers stay out of the chains.
set scan_exclude {engine_reset.* register_reset.*}
set scan_chains {clk {0 1 2 3 4 5 6} axi_clk {7}}

# Placement
set place_density 0.62

# Clock tree
# The tree builder clusters the sinks on its own. Given sizes of 20 to 30
# registers and diameters of 15 to 50 um, the registers spread over 120 to
# 140 ps at SS, against about 75 ps with its own clustering.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_trunk_layers {M4 M5 M6 M7}
set macro_clock_pin clk
set axi_delay_buffer BUFx4f_ASAP7_75t_L
set axi_delay_limit 16

# Repair after the tree
# At 5 ps the trial outline missed hold by up to 7 ps at 31 endpoints once
# extracted, and 12 ps took 10,478 hold buffers against 6,503. The ECO stage
# repairs the few that miss after routing.
set hold_margin_ps 5
set hold_setup_margin_ps 20
set hold_buffer_percent 40

# Routing
# At the platform's 0.25 the macro channels overflowed after the tree and
# hold buffers (2,839 after ten rounds, every one beside the macros), and at
# 0.10 global routing has none. Fillers go in after detailed routing. Decap
# cells are left out, since a cell dropped between routed wires can break
# their spacing.
set route_layer_adjustment 0.10
set route_slew_margin 25
set route_cap_margin 20
set route_setup_margin_ps 30
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Power grid pitches, from the first drop analysis
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8

# Channel logic
# Registers of each stage that work with its macros, by name under the stage
# instance. The logic between them and the macro pins follows by connectivity.
set channel_flops {
  directory.held_address* bank0.held_address* bank1.held_address*
  c1_half* pair_active* c2_swap* c2_slots* c3_match* c3_payload*
  match_count* stall_count* probe_count*
}
set mask_flops {registers.masks*}

# Pipeline registers moved into the channels to unload the band, by channel
# The C3 tuple registers stay in the band. With those of C1 in the 7 um
# channel as well, global routing overflowed there after the tree and sent
# stage 3 wires on long detours. Without either, the band in r2 reached
# 65.4%, over its 65% limit.
set channel_registers {1 {c2_tuple*} 2 {c1_tuple*}}

# Static drop
# Macro power comes from the specification and logic power from the typical
# corner. An activity of 0.4 gives 38 mW of logic, above the 30 mW estimate.
set macro_power {fakeram_256x64 4.0e-3 fakeram7_256x32 2.5e-3}
set logic_activity 0.4
set supply_volts 0.7
set drop_limit 0.03
