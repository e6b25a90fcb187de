// Receivers of the four repair chains, as the memories' repair registers see them.
module chain_receiver (
  input  logic                  clk,
  input  logic                  checking,
  input  logic [3:0]            rc_data,
  input  logic                  rc_shift,
  input  logic                  rc_update,
  output logic [3:0][1535:0]    shift_register,
  output logic [3:0][1535:0]    repair
);

  localparam int CHAIN_BITS = 1536;

  int errors = 0;
  int shifts = 0;            // shifts since the last update
  int updates = 0;
  bit interrupted = 1'b0;    // a reset or restart may have cut a shift sequence short
  bit update_zero = 1'b0;    // the last update copied an all-zero image
  bit update_now = 1'b0;     // rc_update was high at the last edge

  initial begin
    shift_register = '0;
    repair = '0;
  end

  task automatic complain(input string text);
    errors++;
    $display("ERROR %0.3f ns chain receiver: %s", $realtime, text);
  endtask

  task automatic interrupt();
    interrupted = 1'b1;
  endtask

  always @(posedge clk) begin
    update_now = 1'b0;
    if (checking) begin
      if (rc_shift === 1'b1 && rc_update === 1'b1)
        complain("rc_shift and rc_update high together");
      if (rc_shift === 1'b1) begin
        for (int p = 0; p < 4; p++)
          shift_register[p] <= {shift_register[p][CHAIN_BITS-2:0], rc_data[p]};
        shifts++;
        if (shifts > CHAIN_BITS && !interrupted)
          complain($sformatf("%0d shifts without an update", shifts));
      end else if (rc_update === 1'b1) begin
        if (shifts != CHAIN_BITS && !(interrupted && shifts >= CHAIN_BITS))
          complain($sformatf("rc_update after %0d shifts, not %0d", shifts, CHAIN_BITS));
        repair <= shift_register;
        update_zero = shift_register == '0;
        update_now = 1'b1;
        updates++;
        shifts = 0;
        interrupted = 1'b0;
      end
    end
  end

endmodule
