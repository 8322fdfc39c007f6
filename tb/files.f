// ============================================================================
// files.f : testbench sources, package first
// ============================================================================

tb/rfd_tb_pkg.sv
tb/rfd_tb_fabric.sv
tb/rfd_tb_arbiter.sv
tb/rfd_tb_config.sv
tb/rfd_tb_sink.sv
tb/rfd_tb_monitor.sv
tb/rfd_tb_protocol.sv
tb/rfd_tb.sv
