// Scan shift of a placed level's netlist: every chain must return its own pattern, delayed by its length
`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 1;

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_CYCLES = 2048;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // LEVEL is the module under test, set on the command line
  `LEVEL dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  int length [CHAINS];
  logic parity [CHAINS];
  logic [CHAINS-1:0] history [MAX_CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int cycles;
  int failed;
  int seed;

  // Chain table from the trace: index, length (-1 if broken), inversion parity
  task automatic read_table(string path);
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -2;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN: cannot read %s", path);
      return;
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        parity[chain] = chain_parity[0];
      end
    end
    $fclose(file);
  endtask

  initial begin
    string table_path;
    int longest;

    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    seed = 1;
    failed = 0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      table_path = "chains.txt";
    end
    read_table(table_path);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      compared[k] = 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end

    // Each chain takes its own random pattern, so a chain that delivers
    // another chain's bits fails too. Inputs change on the falling edge and
    // scan_out is sampled just before, so a sample at cycle n holds the bit
    // that entered at cycle n - length.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] >= 0 && n >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (history[n - length[k]][k] ^ parity[k])) begin
            if (mismatches[k] == 0) begin
              $display("SCAN: chain %0d gives %b at cycle %0d, expected %b", k, scan_out[k], n,
                       history[n - length[k]][k] ^ parity[k]);
            end
            mismatches[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $random(seed);
      end
      history[n] = scan_in;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == -2) begin
        $display("SCAN: chain %0d is missing from the table", k);
        failed++;
      end else if (length[k] < 0) begin
        $display("SCAN: chain %0d is broken in the trace", k);
        failed++;
      end else if (mismatches[k] != 0 || compared[k] == 0) begin
        $display("SCAN: chain %0d of %0d flops fails, %0d of %0d bits wrong", k, length[k], mismatches[k], compared[k]);
        failed++;
      end else begin
        $display("SCAN: chain %0d of %0d flops passes, %0d bits", k, length[k], compared[k]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
