rtl/orr_sram_512x32.sv
rtl/orr_sram_256x16.sv
rtl/orr_sram_256x48.sv
rtl/orr_sram_256x64.sv
rtl/orr_sram_256x32.sv
rtl/orr_clock_gate.sv
rtl/orr_sync.sv
rtl/orr_reset_sync.sv
rtl/orr_capture.sv
rtl/orr_window_store.sv
rtl/orr_centroid_step.sv
rtl/orr_cluster.sv
rtl/orr_demod_lane.sv
rtl/orr_demod.sv
rtl/orr_corrector.sv
rtl/orr_candidate_list.sv
rtl/orr_downlink.sv
rtl/orr_ring_node.sv
rtl/orr.sv
