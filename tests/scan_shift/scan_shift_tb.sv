`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 5ns;
  localparam int MOST_CYCLES = 65536;

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stimulus [MOST_CYCLES];
  int cycles;
  int samples;
  string stimulus_file;
  string sample_file;

  // shift mode: both clock ports from one 100 MHz source, resets released, every other input open
  skua_apm dut (
    .core_clk(clock),
    .cfg_clk(clock),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +samples and +cycles are required");
    end
    if (cycles > MOST_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MOST_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    samples = $fopen(sample_file, "w");

    // scan_out is sampled and scan_in changed in the middle of the low phase, away from the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 2);
      $fdisplay(samples, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(HALF_PERIOD / 2) clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
    end
    $fclose(samples);
    $finish;
  end

endmodule
