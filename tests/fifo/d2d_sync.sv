// Synchronizer for the FIFO unit test: a bit that changed shortly before the capture edge is taken old or new at random
module d2d_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Capture window before the edge in which a changing bit may resolve either way
  localparam realtime WINDOW = 1.2;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] seen;
  realtime          changed [WIDTH];

  initial begin
    seen = d;
    previous = d;
    for (int i = 0; i < WIDTH; i++) changed[i] = -100.0;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        previous[i] = seen[i];
        changed[i] = $realtime;
      end
    end
    seen = d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - changed[i] < WINDOW && ($urandom & 1) == 1)
          stage1[i] <= previous[i];
        else
          stage1[i] <= d[i];
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
