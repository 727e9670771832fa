// Core reset path registers of the RTL

localparam string REGISTER_NAMES [REGISTERS] = '{"synchronizer stage_n", "synchronizer rst_out_n",
  "spine port_stage_n", "spine rst_port_n", "spine rst_core_n", "slice 0 core_rst_n", "slice 1 core_rst_n",
  "slice 2 core_rst_n", "slice 3 core_rst_n"};

localparam string REGISTER_PATHS [REGISTERS] = '{"dut.u_spine.u_core_reset_sync.stage_n",
  "dut.u_spine.u_core_reset_sync.rst_out_n", "dut.u_spine.port_stage_n", "dut.u_spine.rst_port_n",
  "dut.u_spine.rst_core_n", "dut.u_slice0.u_ports.core_rst_n", "dut.u_slice1.u_ports.core_rst_n",
  "dut.u_slice2.u_ports.core_rst_n", "dut.u_slice3.u_ports.core_rst_n"};

// Release each force before the first edge, so that the register keeps its start value until then
localparam bit RELEASE_AT_FIRST_EDGE = 1'b0;

// Force the synchronizer, then the spine's three flops, then the slices
// An earlier stage can clear a later one when its forced value falls, so each stage waits for the
// one before it.
task automatic force_stage(int stage);
  case (stage)
    0: begin
      force dut.u_spine.u_core_reset_sync.stage_n = start_value[0];
      force dut.u_spine.u_core_reset_sync.rst_out_n = start_value[1];
    end
    1: begin
      force dut.u_spine.port_stage_n = start_value[2];
      force dut.u_spine.rst_port_n = start_value[3];
      force dut.u_spine.rst_core_n = start_value[4];
    end
    default: begin
      force dut.u_slice0.u_ports.core_rst_n = start_value[5];
      force dut.u_slice1.u_ports.core_rst_n = start_value[6];
      force dut.u_slice2.u_ports.core_rst_n = start_value[7];
      force dut.u_slice3.u_ports.core_rst_n = start_value[8];
    end
  endcase
endtask

task automatic release_registers();
  release dut.u_spine.u_core_reset_sync.stage_n;
  release dut.u_spine.u_core_reset_sync.rst_out_n;
  release dut.u_spine.port_stage_n;
  release dut.u_spine.rst_port_n;
  release dut.u_spine.rst_core_n;
  release dut.u_slice0.u_ports.core_rst_n;
  release dut.u_slice1.u_ports.core_rst_n;
  release dut.u_slice2.u_ports.core_rst_n;
  release dut.u_slice3.u_ports.core_rst_n;
endtask

function automatic logic [REGISTERS-1:0] register_values();
  return {dut.u_slice3.u_ports.core_rst_n, dut.u_slice2.u_ports.core_rst_n, dut.u_slice1.u_ports.core_rst_n,
          dut.u_slice0.u_ports.core_rst_n, dut.u_spine.rst_core_n, dut.u_spine.rst_port_n,
          dut.u_spine.port_stage_n, dut.u_spine.u_core_reset_sync.rst_out_n,
          dut.u_spine.u_core_reset_sync.stage_n};
endfunction
