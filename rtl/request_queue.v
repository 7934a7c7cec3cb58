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
  output [2:0]   count
);

  reg [W-1:0] slots [0:3];
  reg [1:0]   write_index;
  reg [1:0]   read_index;
  reg [2:0]   count_reg;

  wire empty = (count_reg == 3'd0);

  // An empty queue hands the incoming request straight to the scheduler.
  wire store = push & ~(pop & empty);
  wire take  = pop & ~empty;

  integer k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < 4; k = k + 1)
        slots[k] <= {W{1'b0}};
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count_reg   <= 3'd0;
    end else begin
      if (store) begin
        slots[write_index] <= push_data;
        write_index        <= write_index + 2'd1;
      end
      if (take)
        read_index <= read_index + 2'd1;
      count_reg <= count_reg + {2'd0, store} - {2'd0, take};
    end
  end

  assign waiting = ~empty | push;
  assign head    = empty ? push_data : slots[read_index];
  assign count   = count_reg;

endmodule
