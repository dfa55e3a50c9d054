// Sequencer link

module seq_link (
  input             clk,
  input             rst_n,
  input             burst,
  input             fire_valid,
  input      [7:0]  fire_element,
  output            fire_ready,
  input             fold_valid,
  input      [63:0] fold_message,
  output            fold_ready,
  output reg        seq_valid,
  output reg [63:0] seq_data,
  input             seq_ready,
  output reg        fire_accepted,
  output            idle
);

  localparam [3:0] FIRE = 4'd1;

  reg        skid_valid;
  reg [63:0] skid_data;

  // Give FIRE requests priority
  wire        in_ready = ~skid_valid;
  wire        take = in_ready & (fire_valid | fold_valid);
  wire [63:0] message = fire_valid ? {FIRE, 4'd0, fire_element, 48'd0} : fold_message;

  assign fire_ready = in_ready;
  assign fold_ready = in_ready & ~fire_valid;

  // A new message is put on the port only while no burst runs. A message already
  // offered stays offered until it is taken.
  wire out_free = ~seq_valid | seq_ready;
  wire load = out_free & ~burst;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_data <= 64'd0;
      skid_valid <= 1'b0;
      skid_data <= 64'd0;
      fire_accepted <= 1'b0;
    end else begin
      // Load the output register
      if (load & skid_valid) begin
        seq_valid <= 1'b1;
        seq_data <= skid_data;
      end else if (load & take) begin
        seq_valid <= 1'b1;
        seq_data <= message;
      end else if (out_free) begin
        seq_valid <= 1'b0;
      end

      // Fill or drain the skid register
      if (load & skid_valid) begin
        skid_valid <= 1'b0;
      end else if (take & ~load) begin
        skid_valid <= 1'b1;
        skid_data <= message;
      end

      // Arm capture on a transferred FIRE
      fire_accepted <= seq_valid & seq_ready & (seq_data[63:60] == FIRE);
    end
  end

  assign idle = ~seq_valid & ~skid_valid;

endmodule
