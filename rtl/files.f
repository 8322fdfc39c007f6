// ============================================================================
// files.f : RTL sources of rfd_top, package first
// ============================================================================

rtl/rfd_pkg.sv
rtl/rfd_clock_gate.sv
rtl/rfd_sram_256x128.sv
rtl/rfd_sram_64x256.sv
rtl/rfd_pipe.sv
rtl/rfd_skid.sv
rtl/rfd_reset_ctrl.sv
rtl/rfd_seg_queue.sv
rtl/rfd_lane.sv
rtl/rfd_recon_buf.sv
rtl/rfd_return.sv
rtl/rfd_decode.sv
rtl/rfd_cfg_dec.sv
rtl/rfd_req_queue.sv
rtl/rfd_req_issue.sv
rtl/rfd_req_fe.sv
rtl/rfd_stage.sv
rtl/rfd_dispatch.sv
rtl/rfd_assemble.sv
rtl/rfd_top.sv
