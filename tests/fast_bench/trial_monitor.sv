// A second top beside the locked bench: writes the ring port of the block at every ring_clk edge to
// the file given by +trace=FILE, so that two designs' answers on the ring can be compared frame by
// frame. It reads the bench's nets and drives nothing.
module trial_monitor;
  integer handle = 0;
  string  path;

  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) $fatal(1, "trial_monitor: cannot open %s", path);
    end
  end

  always @(posedge mbisr_tb.ring_clk) begin
    if (handle != 0) begin
      $fdisplay(handle, "%0.3f rst_n=%b ring_rst_n=%b valid=%b write=%b resp=%0d node=%0d addr=%h data=%h",
                $realtime, mbisr_tb.rst_n, mbisr_tb.ring_rst_n, mbisr_tb.ring_out_valid,
                mbisr_tb.ring_out_write, mbisr_tb.ring_out_resp, mbisr_tb.ring_out_node,
                mbisr_tb.ring_out_addr, mbisr_tb.ring_out_data);
    end
  end
endmodule
