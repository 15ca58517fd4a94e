# Steps rerun when the project's own hooks for them change, beside the inputs that the flow tracks itself.
$(RESULTS_DIR)/2_1_floorplan.odb: $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/post_floorplan.tcl \
  $(PROJECT_DIR)/flow/scan_swap.tcl $(PROJECT_DIR)/flow/regions.tcl $(PROJECT_DIR)/flow/through_bus.tcl \
  $(PROJECT_DIR)/flow/rc.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(PROJECT_DIR)/flow/scan_stitch.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(PROJECT_DIR)/flow/place_report.tcl $(PROJECT_DIR)/flow/units.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PROJECT_DIR)/flow/cts_pre.tcl $(PROJECT_DIR)/flow/cts_post.tcl \
  $(PROJECT_DIR)/flow/clock_arrival.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PROJECT_DIR)/flow/grt_pre.tcl $(PROJECT_DIR)/flow/grt_post.tcl \
  $(PROJECT_DIR)/flow/stage_report.tcl
$(RESULTS_DIR)/5_2_route.odb: $(PROJECT_DIR)/flow/route_post.tcl $(PROJECT_DIR)/flow/hold_trim.tcl $(PROJECT_DIR)/flow/stage_report.tcl
$(LOG_DIR)/6_report.log: $(PROJECT_DIR)/flow/final_post.tcl $(PROJECT_DIR)/flow/stage_report.tcl \
  $(PROJECT_DIR)/flow/clock_arrival.tcl $(PROJECT_DIR)/flow/units.tcl
