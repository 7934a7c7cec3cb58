// ----------------------------------------------------------------------------
// request_queue.v   Four-entry read request queue with bypass
// ----------------------------------------------------------------------------

module request_queue #(
  parameter W = 7
) (
  input          clk,
  input          rst_n,
  input          push,
  input  [W-1:0] push_data,
  input          pop,
  output         waiting,
  output [W-1:0] head,
  output [2:0]   count,
  input          scan_en
);

  wire [4*W-1:0] slots;
  reg  [1:0]     write_index;
  reg  [1:0]     read_index;
  reg  [2:0]     count_reg;

  wire empty = (count_reg == 3'd0);

  // An empty queue hands the incoming request straight to the scheduler.
  wire store = push & ~(pop & empty);
  wire take  = pop & ~empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count_reg   <= 3'd0;
    end else begin
      if (store)
        write_index <= write_index + 2'd1;
      if (take)
        read_index <= read_index + 2'd1;
      count_reg <= count_reg + {2'd0, store} - {2'd0, take};
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // Slots of eight bits and more are clock gated. Narrower ones keep their
  // multiplexers, because a gate would cost more than it saves.
  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : entry
      wire load = store & (write_index == slot);

      if (W >= 8) begin : gated
        gated_register #(.WIDTH(W)) u_word (
          .clk         (clk),
          .rst_n       (rst_n),
          .load        (load),
          .test_enable (scan_en),
          .d           (push_data),
          .q           (slots[slot*W +: W])
        );
      end else begin : free
        reg [W-1:0] value;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            value <= {W{1'b0}};
          else if (load)
            value <= push_data;
        end

        assign slots[slot*W +: W] = value;
      end
    end
  endgenerate

  assign waiting = ~empty | push;
  assign head    = empty ? push_data : slots[read_index*W +: W];
  assign count   = count_reg;

endmodule
