module esq_egress_shifter #(
  parameter int IN_BYTES = 192,
  parameter int OUT_BYTES = 192,
  parameter int SHIFT_BITS = 7,
  parameter bit RIGHT = 1'b1,
  parameter int COPIES = 1
) (
  input  logic [8*IN_BYTES-1:0] data_in,
  input  logic [COPIES-1:0][SHIFT_BITS-1:0] shift,
  output logic [8*OUT_BYTES-1:0] data_out
);

  localparam int WIDTH = RIGHT ? OUT_BYTES : IN_BYTES;

  // the shift may come as equal copies, each for an even share of the bytes,
  // so that no single flop drives a whole level
  logic [8*WIDTH-1:0] level [SHIFT_BITS+1];

  generate
    if (RIGHT) begin : g_right
      // the low steps go first, so that a narrow input stays narrow through most of them
      if (IN_BYTES >= OUT_BYTES) begin : g_cut
        assign level[0] = data_in[8*OUT_BYTES-1:0];
      end else begin : g_extend
        assign level[0] = {{8*(OUT_BYTES-IN_BYTES){1'b0}}, data_in};
      end

      for (genvar step = 0; step < SHIFT_BITS; step++) begin : g_step
        for (genvar index = 0; index < WIDTH; index++) begin : g_byte
          localparam int COPY = index * COPIES / WIDTH;
          localparam int SOURCE = index - (1 << step);

          if (SOURCE >= 0) begin : g_move
            assign level[step+1][8*index +: 8] = shift[COPY][step] ? level[step][8*SOURCE +: 8] : level[step][8*index +: 8];
          end else begin : g_clear
            assign level[step+1][8*index +: 8] = shift[COPY][step] ? 8'd0 : level[step][8*index +: 8];
          end
        end
      end

      assign data_out = level[SHIFT_BITS];
    end else begin : g_left
      // the high steps go first, so that only the bytes that reach the output keep their multiplexers
      assign level[0] = data_in;

      for (genvar step = 0; step < SHIFT_BITS; step++) begin : g_step
        localparam int BIT = SHIFT_BITS - 1 - step;

        for (genvar index = 0; index < WIDTH; index++) begin : g_byte
          localparam int COPY = index * COPIES / WIDTH;
          localparam int SOURCE = index + (1 << BIT);

          if (SOURCE < WIDTH) begin : g_move
            assign level[step+1][8*index +: 8] = shift[COPY][BIT] ? level[step][8*SOURCE +: 8] : level[step][8*index +: 8];
          end else begin : g_clear
            assign level[step+1][8*index +: 8] = shift[COPY][BIT] ? 8'd0 : level[step][8*index +: 8];
          end
        end
      end

      assign data_out = level[SHIFT_BITS][8*OUT_BYTES-1:0];
    end
  endgenerate

endmodule
