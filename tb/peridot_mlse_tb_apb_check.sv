module peridot_mlse_tb_apb_check (
  input logic        apb_pclk,
  input logic        apb_presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  bit          armed;
  bit          prdata_known;
  logic [31:0] last_prdata;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime / 1ns);
    $error("%s", message);
    $finish;
  endfunction

  always @(negedge apb_presetn) begin
    armed = 1'b1;
    prdata_known = 1'b0;
  end

  always @(negedge apb_pclk) begin
    #(10ps);
    if (armed) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail($sformatf("control output unknown: apb_pready=%b apb_pslverr=%b", apb_pready, apb_pslverr));
      if (apb_psel && apb_penable && apb_pready && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("read completes with unknown data %h", apb_prdata));

      // the bridge takes the clk side's response only behind its synchronized acknowledge, so the
      // read data may change only in the edge that completes an access
      if (prdata_known && apb_prdata !== last_prdata && apb_pready !== 1'b1)
        fail($sformatf("apb_prdata changed from %h to %h with no access completing", last_prdata, apb_prdata));
      last_prdata = apb_prdata;
      prdata_known = apb_presetn === 1'b1;
    end
  end

endmodule
