// TAP DRIVER
// tck is driven here, one period per step: TMS and TDI change while tck is low, and TDO, which the design
// changes on the falling edge, is read just before the rising edge.
localparam realtime TCK_HALF = 33.333ns;
localparam logic [3:0] IR_SCAN_MODE   = 4'b0010;
localparam logic [3:0] IR_BIST_CTRL   = 4'b0011;
localparam logic [3:0] IR_BIST_STATUS = 4'b0100;

task automatic tap_step(input logic mode, input logic data, output logic captured);
  tms = mode;
  tdi = data;
  #(TCK_HALF);
  captured = tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

task automatic tap_move(input logic mode);
  logic unused;
  tap_step(mode, 1'b0, unused);
endtask

// trst_n rises with TMS high, and five more steps with TMS high leave the controller in Test-Logic-Reset
// whatever it held. It ends in Run-Test/Idle.
task automatic tap_reset();
  tms = 1'b1;
  trst_n = 1'b0;
  #(4 * TCK_HALF);
  trst_n = 1'b1;
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// From Run-Test/Idle back to Run-Test/Idle.
task automatic tap_ir(input logic [3:0] code);
  logic unused;
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, code[i], unused);
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
  data_out = '0;
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], data_out[i]);
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask
