// ---------------------------------------------------------------
// rxe_xcheck_tb.sv  Four-state check of rxe_top after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module rxe_xcheck_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic         clk;
  logic         rst_n;
  logic [127:0] in_tdata;
  logic [15:0]  in_tkeep;
  logic         in_tlast;
  logic [7:0]   in_tuser;
  logic         in_tvalid;
  logic         in_tready;
  logic [63:0]  res_data;
  logic         res_last;
  logic         res_valid;
  logic         res_ready;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rxe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.217;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // Reset, then the check window
  integer cycle;
  integer unknown_count;

  task automatic report(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= REPORT_LIMIT)
        $display("%s is %b at core cycle %0d after reset", name, value, cycle);
    end
  endtask

  initial begin
    in_tdata    = '0;
    in_tkeep    = '0;
    in_tlast    = 1'b0;
    in_tuser    = '0;
    in_tvalid   = 1'b0;
    res_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    unknown_count = 0;

    #1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      report("in_tready",   {7'b0, in_tready});
      report("res_valid",   {7'b0, res_valid});
      report("res_last",    {7'b0, res_last});
      report("apb_pready",  {7'b0, apb_pready});
      report("apb_pslverr", {7'b0, apb_pslverr});
      report("scan_out",    scan_out);
    end

    if (unknown_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown control output samples", unknown_count);
    $finish;
  end

endmodule
