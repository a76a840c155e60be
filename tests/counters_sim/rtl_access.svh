// Counter registers of the RTL

localparam string COUNTER_PLACE = "RTL, u_apb.stall_count and u_apb.conflict_count";

function automatic logic [31:0] stored_count(input bit conflict);
  return conflict ? dut.u_apb.conflict_count : dut.u_apb.stall_count;
endfunction

task automatic store_count(input bit conflict, input logic [31:0] state);
  if (conflict)
    dut.u_apb.conflict_count = state;
  else
    dut.u_apb.stall_count = state;
endtask
