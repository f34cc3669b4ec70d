module peridot_mlse_tb_port_check (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        dec_valid,
  input logic        dec_ready,
  input logic [31:0] dec_data
);

  bit          armed;
  int          release_edges;
  bit          beat_held;
  logic [31:0] held_data;
  bit          sample_taken;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime / 1ns);
    $error("%s", message);
    $finish;
  endfunction

  // asynchronous assertion
  always @(negedge rst_n) begin
    armed = 1'b1;
    release_edges = 0;
    beat_held = 1'b0;
    sample_taken = 1'b0;
    #(10ps);
    if (smp_ready !== 1'b0 || dec_valid !== 1'b0)
      fail($sformatf("smp_ready=%b dec_valid=%b right after rst_n fell", smp_ready, dec_valid));
  end

  always @(posedge clk) begin
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges = release_edges + 1;
  end

  // the bench drives at the falling edge, so the ports are judged just after it
  always @(negedge clk) begin
    #(10ps);
    if (armed) begin
      if ($isunknown(smp_ready) || $isunknown(dec_valid))
        fail($sformatf("control output unknown: smp_ready=%b dec_valid=%b", smp_ready, dec_valid));

      // both may rise at the third rising edge of clk after the release at the earliest
      if (!rst_n || release_edges < 3) begin
        if (smp_ready || dec_valid)
          fail($sformatf("smp_ready=%b dec_valid=%b during core reset or %0d edges after it",
                         smp_ready, dec_valid, release_edges));
        beat_held = 1'b0;
        sample_taken = 1'b0;
      end else begin
        if (beat_held && (dec_valid !== 1'b1 || dec_data !== held_data))
          fail($sformatf("beat %h withdrawn or changed to %b/%h before its transfer",
                         held_data, dec_valid, dec_data));
        if (sample_taken && smp_ready)
          fail("smp_ready high in the cycle after an accepted sample");
        if (dec_valid)
          check_beat_format(dec_data);
        beat_held = dec_valid && !dec_ready;
        held_data = dec_data;
        sample_taken = smp_valid && smp_ready;
      end
    end
  end

  function automatic void check_beat_format(input logic [31:0] beat);
    int count;
    if ($isunknown(beat))
      fail($sformatf("beat with unknown bits %h", beat));
    count = int'(beat[29:26]);
    if (beat[31] || count == 0 || count > 8)
      fail($sformatf("malformed beat %h", beat));
    for (int k = count; k < 8; k++)
      if (beat[3*k +: 3] != 3'd0)
        fail($sformatf("beat %h has a nonzero unused decision field %0d", beat, k));
  endfunction

endmodule
