// SRAM models with one stuck-at cell, under the kit's macro names, for the BIST fault run.
`timescale 1ns / 10ps

module sram_fault_array #(
  parameter int DATA = 48,
  parameter int ADDRESS = 8,
  parameter int PORTS = 1
) (
  input  logic [PORTS-1:0]              clk,
  input  logic [PORTS-1:0]              men,
  input  logic [PORTS-1:0]              wen,
  input  logic [PORTS-1:0]              ren,
  input  logic [PORTS-1:0][ADDRESS-1:0] addr,
  input  logic [PORTS-1:0][DATA-1:0]    din,
  input  logic [PORTS-1:0][DATA-1:0]    bm,
  output logic [PORTS-1:0][DATA-1:0]    dout,
  input  logic [PORTS-1:0]              bist_clk,
  input  logic [PORTS-1:0]              bist_en,
  input  logic [PORTS-1:0]              bist_men,
  input  logic [PORTS-1:0]              bist_wen,
  input  logic [PORTS-1:0]              bist_ren,
  input  logic [PORTS-1:0][ADDRESS-1:0] bist_addr,
  input  logic [PORTS-1:0][DATA-1:0]    bist_din,
  input  logic [PORTS-1:0][DATA-1:0]    bist_bm
);

  logic [DATA-1:0] memory [1 << ADDRESS];

  // FAULT
  // +sram_fault names the macro by the end of its instance path, and the other plusargs the cell and the
  // value it is stuck at. Escapes and spaces are dropped from both paths before they are compared.
  logic               faulty;
  logic [ADDRESS-1:0] fault_address;
  int                 fault_bit;
  logic               fault_value;

  function automatic string plain(input string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  initial begin
    string wanted;
    string here;
    int value;
    faulty = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b1;
    if ($value$plusargs("sram_fault=%s", wanted)) begin
      here = plain($sformatf("%m"));
      wanted = {plain(wanted), ".u_array"};
      faulty = here.len() >= wanted.len() && here.substr(here.len() - wanted.len(), here.len() - 1) == wanted;
      if ($value$plusargs("sram_fault_address=%d", value)) fault_address = value;
      if ($value$plusargs("sram_fault_bit=%d", value)) fault_bit = value;
      if ($value$plusargs("sram_fault_value=%d", value)) fault_value = value;
      if (faulty) $display("%m: bit %0d of address %0d stuck at %0d", fault_bit, fault_address, fault_value);
    end
  end

  function automatic logic [DATA-1:0] stored(input logic [ADDRESS-1:0] at, input logic [DATA-1:0] word);
    logic [DATA-1:0] result = word;
    if (faulty && at == fault_address) result[fault_bit] = fault_value;
    return result;
  endfunction

  // PORTS
  // Each port takes its BIST inputs, clock included, while its BIST enable is high. A write with the read
  // enable also set returns the written word, as the kit's model does.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic               port_clk;
    logic               port_men;
    logic               port_wen;
    logic               port_ren;
    logic [ADDRESS-1:0] port_addr;
    logic [DATA-1:0]    port_din;
    logic [DATA-1:0]    port_bm;
    logic [DATA-1:0]    written;
    logic [DATA-1:0]    read_data;

    assign port_clk  = bist_en[p] ? bist_clk[p] : clk[p];
    assign port_men  = bist_en[p] ? bist_men[p] : men[p];
    assign port_wen  = bist_en[p] ? bist_wen[p] : wen[p];
    assign port_ren  = bist_en[p] ? bist_ren[p] : ren[p];
    assign port_addr = bist_en[p] ? bist_addr[p] : addr[p];
    assign port_din  = bist_en[p] ? bist_din[p] : din[p];
    assign port_bm   = bist_en[p] ? bist_bm[p] : bm[p];
    assign dout[p]   = read_data;

    always @(posedge port_clk) begin
      if (port_men && port_wen) begin
        written = stored(port_addr, (memory[port_addr] & ~port_bm) | (port_din & port_bm));
        memory[port_addr] <= written;
        if (port_ren) read_data <= written;
      end else if (port_men && port_ren) begin
        read_data <= memory[port_addr];
      end
    end
  end

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  sram_fault_array #(.DATA(48), .ADDRESS(8), .PORTS(1)) u_array (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .dout      (A_DOUT),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_fault_array #(.DATA(64), .ADDRESS(9), .PORTS(1)) u_array (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .dout      (A_DOUT),
    .bist_clk  (A_BIST_CLK),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  sram_fault_array #(.DATA(32), .ADDRESS(8), .PORTS(2)) u_array (
    .clk       ({B_CLK, A_CLK}),
    .men       ({B_MEN, A_MEN}),
    .wen       ({B_WEN, A_WEN}),
    .ren       ({B_REN, A_REN}),
    .addr      ({B_ADDR, A_ADDR}),
    .din       ({B_DIN, A_DIN}),
    .bm        ({B_BM, A_BM}),
    .dout      ({B_DOUT, A_DOUT}),
    .bist_clk  ({B_BIST_CLK, A_BIST_CLK}),
    .bist_en   ({B_BIST_EN, A_BIST_EN}),
    .bist_men  ({B_BIST_MEN, A_BIST_MEN}),
    .bist_wen  ({B_BIST_WEN, A_BIST_WEN}),
    .bist_ren  ({B_BIST_REN, A_BIST_REN}),
    .bist_addr ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din  ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bm   ({B_BIST_BM, A_BIST_BM})
  );

endmodule
