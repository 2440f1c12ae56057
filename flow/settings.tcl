# platform
set ::env(PLATFORM) asap7
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set platform_dir $::env(PLATFORM_DIR)
set ::env(ASAP7_USE_VT) {LVT RVT SLVT}
set ::env(CORNER) WC
set ::env(NUM_CORES) 8

set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT {}} $vt]
}

set ::env(TECH_LEF) $platform_dir/lef/asap7_tech_1x_201209.lef
set ::env(SC_LEF) {}
set ::env(LIB_FILES) {}
foreach tag $vt_tags {
  lappend ::env(SC_LEF) $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend ::env(LIB_FILES) $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${tag}VT] $group]
  }
}

# fast corner, for hold from the clock tree on, and the typical one for the timing views
foreach {name corner} {FAST_LIB_FILES FF TYPICAL_LIB_FILES TT} {
  set ::env($name) {}
  foreach tag $vt_tags {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend ::env($name) $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${tag}VT @ $corner] $group]
    }
  }
}

# macros, typical view only
set ::env(MACRO_MASTERS) {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set ::env(ADDITIONAL_LEFS) {}
set ::env(ADDITIONAL_LIBS) {}
foreach master $::env(MACRO_MASTERS) {
  lappend ::env(ADDITIONAL_LEFS) $platform_dir/lef/$master.lef
  lappend ::env(ADDITIONAL_LIBS) $platform_dir/lib/NLDM/$master.lib
}

# every stage
# DFFHQx4 has no scan twin, and the thinnest cells crowd the pins. Flops come from the first threshold alone.
set ::env(DONT_USE_CELLS) {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
foreach tag [lrange $vt_tags 1 end] {
  lappend ::env(DONT_USE_CELLS) DFF*_ASAP7_75t_$tag SDF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag
}

# synthesis
set ::env(SYNTH_DONT_USE_CELLS) {SDF*}
set ::env(SYNTH_KEEP_MODULES) {sync_reset sync_bit}
set ::env(SLVT_MAX_SHARE) 0.35

# floorplan
set ::env(CORE_UTILIZATION) 52
set ::env(CORE_ASPECT_RATIO) [expr {1.0 / 1.6}]
set ::env(CORE_MARGIN) 1.08
# outline frozen with the RTL: the rows and sites that 52 % gave for the netlist of its freeze
set ::env(CORE_ROWS) 622
set ::env(CORE_SITES) 4965
# pins frozen with the outline: the shapes of release 1.2's abstract, which every later release keeps
set ::env(FROZEN_PINS) tests/cases/release_1_2_abstract_pins.txt
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(MACRO_PLACE_HALO) {1.0 1.0}
set ::env(MACRO_BACK_GAP) 2.0
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(TAPCELL_DISTANCE) 25
set ::env(TAP_RULE_DISTANCE) 30
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
set ::env(TOP_SUPPLY_LAYER) M7
set ::env(PORT_CLOCK_LATENCY_TARGET) 350
set ::env(PORT_CLOCK_LATENCY_TOLERANCE) 30

# power grid
set ::env(PDN_RAIL_WIDTH) 0.018
set ::env(PDN_M5_WIDTH) 0.12
set ::env(PDN_M5_PITCH) 5.4
set ::env(PDN_M6_WIDTH) 0.288
set ::env(PDN_M6_PITCH) 5.4
set ::env(PDN_M7_WIDTH) 0.544
set ::env(PDN_M7_PITCH) 10.8
set ::env(PDN_M6_M7_CUT_PITCH) 0.078

# scan
set ::env(SCAN_CHAINS_CLK) 16
set ::env(SCAN_CHAINS_REF_CLK) 1
set ::env(SCAN_EXCLUDE_MODULES) {sync_reset* sync_bit*}

# placement
set ::env(PLACE_DENSITY) 0.62
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1
set ::env(SETUP_SLACK_MARGIN) 0

# clock tree
set ::env(CTS_WIRE_LAYER) M5
set ::env(CTS_TRUNK_CELL) BUFx16f_ASAP7_75t_L
set ::env(CTS_TRUNK_STEP) 45.0
set ::env(CTS_TRUNK_LAYERS) M6-M7
set ::env(CTS_PIN_CELLS) {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set ::env(CTS_LATENCY_TARGET) 332
set ::env(CTS_ESTIMATE_OFFSET) 12
set ::env(CTS_ROOT_CELL) BUFx16f_ASAP7_75t_L
set ::env(CTS_BUF_CELLS) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set ::env(CTS_MACRO_CELL) BUFx16f_ASAP7_75t_L
set ::env(CTS_MACRO_LEAD_LEVELS) 1
set ::env(CTS_LATENCY_MAX) 350
set ::env(CTS_SKEW_MAX) 80
set ::env(CTS_SETUP_SLACK_MARGIN) 10

# hold repair, after the tree and on the global routes
# Hold is repaired at the fast corner to 6 ps, the block's goal, and sign-off lands 2 to 3 ps above that on the
# scan and register endpoints. The SRAM data inputs are timed on typical-only views, and sign-off landed up to 2 ps
# below the flow's margin there, so their clock pins take 4 ps more hold uncertainty during the repair alone
# (HOLD_UNCERTAINTY is the specification's). The kit's delay cells, barred from every other step with the thinnest
# cells, serve the hold repair, where they need about half the area of buffers.
set ::env(HOLD_SLACK_MARGIN) 6
set ::env(HOLD_UNCERTAINTY) 8
set ::env(HOLD_MACRO_EXTRA_MARGIN) 4
set ::env(HOLD_DELAY_CELLS) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# spare cells
# A gate group holds what a metal-only change maps onto, at the smallest sizes that the placer's pin access
# allows, in the first threshold. The patch is mapped onto the logic kinds alone. Groups stay out of gcells
# whose use of M2 to M4 in a trial global route after placement is above the limit.
set ::env(SPARE_GROUP_CELLS) {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set ::env(SPARE_MAP_CELLS) {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::env(SPARE_TIE_CELL) TIELOx1_ASAP7_75t_L
set ::env(SPARE_FLOP_CELL) SDFHx1_ASAP7_75t_L
set ::env(SPARE_FIELD_PITCH) 25
# Every placeable point of the core lies within this distance (Manhattan, um) of a complete field group. The
# grid gives 25 um; the pin channels between the translation ways are crowded over the limit along their whole
# length, so their deepest points are the farthest.
set ::env(SPARE_FIELD_REACH) 45
# a patch gate takes a spare within this distance (Manhattan, um) of its aim, and dense groups stand within it of
# their cone
set ::env(SPARE_REACH) 40
set ::env(SPARE_CONGESTION_LAYERS) {M2 M3 M4}
set ::env(SPARE_CONGESTION_LIMIT) 0.7

# The write-permission bit of each translation way, stored since the first revision and read only by the
# permission rule, gets a tap buffer below its pin channel.
set ::env(SPARE_TAP_PINS) {u_translation_cache.u_way*.u_ram/rd_out[2]}
set ::env(SPARE_TAP_CELL) BUFx2_ASAP7_75t_L
set ::env(SPARE_TAP_REACH) 30

# Dense regions: the cone registers that centre each, and its cells, twice the trial match of the change on
# the kinds above and never fewer than 27. The read region stands at the STATUS register's read path of bit 3,
# where the change meets the latest base signal of its cones; the cone of the permission fault event ends there
# too, so its two spare flops let that register stand at the end of its cone.
set ::env(SPARE_DENSE_REGIONS) {
  hit {u_translation_cache.s3_error* u_translation_cache.s3_valid* u_translation_cache.s3_replay*
       u_translation_cache.iommu_fault_event*}
      {INVx1_ASAP7_75t_L 6 NAND2x1_ASAP7_75t_L 6 OAI21x1_ASAP7_75t_L 6 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 2
       XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2}
  status {u_cfg_decoder.status_*}
      {INVx1_ASAP7_75t_L 20 NAND2x1_ASAP7_75t_L 16 OAI21x1_ASAP7_75t_L 10 AOI21x1_ASAP7_75t_L 4
       NOR2x1_ASAP7_75t_L 4 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 2
       SDFHx1_ASAP7_75t_L 2}
  read {u_cfg_decoder.read_value??3??$*}
      {INVx1_ASAP7_75t_L 6 NAND2x1_ASAP7_75t_L 5 OAI21x1_ASAP7_75t_L 5 AOI21x1_ASAP7_75t_L 5 NOR2x1_ASAP7_75t_L 3
       BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2}
  descriptor {g_lane*.u_expander_lane.op_status*}
      {INVx1_ASAP7_75t_L 8 OAI21x1_ASAP7_75t_L 6 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 2
       XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 2}
}

# routing
set ::env(GRT_CONGESTION_ITERATIONS) 50
set ::env(GRT_SETUP_SLACK_MARGIN) 5
set ::env(FILL_CELLS) {}
foreach tag $vt_tags {
  lappend ::env(FILL_CELLS) FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# stream out
# The macros of the kit have no layout, so their cells stay empty in the GDS.
set ::env(KLAYOUT_TECH_FILE) $platform_dir/KLayout/asap7.lyt
set ::env(GDS_FILES) {}
foreach tag $vt_tags {
  lappend ::env(GDS_FILES) $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
