// Two-port register file model

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  reg        fault;
  reg [5:0]  fault_addr;
  reg [63:0] fault_mask;
  reg [63:0] fault_value;
  string     fault_text;
  string     fault_path;
  integer    fault_word;
  integer    fault_bit;
  integer    fault_stuck;

  // Find the pattern in the path, with * standing for any text
  function automatic bit path_matches(input string path, input string pattern);
    integer from;
    integer first;
    integer found;
    string piece;
    from = 0;
    first = 0;
    for (integer k = 0; k <= pattern.len(); k = k + 1) begin
      if ((k == pattern.len()) || (pattern[k] == "*")) begin
        piece = pattern.substr(first, k - 1);
        found = -1;
        for (integer i = from; (found < 0) && (i + piece.len() <= path.len()); i = i + 1)
          if (path.substr(i, i + piece.len() - 1) == piece)
            found = i;
        if (found < 0)
          return 1'b0;
        from = found + piece.len();
        first = k + 1;
      end
    end
    return 1'b1;
  endfunction

  // Arm a stuck-at cell
  // The plusargs are those of fakeram_256x128, and the cell is bit 0 of word 63 unless they say otherwise.
  initial begin
    fault = 1'b0;
    fault_word = 63;
    fault_bit = 0;
    fault_stuck = 0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      fault_path = $sformatf("%m");
      fault = path_matches(fault_path, fault_text);
    end
    void'($value$plusargs("ram_fault_addr=%d", fault_word));
    void'($value$plusargs("ram_fault_bit=%d", fault_bit));
    void'($value$plusargs("ram_fault_value=%d", fault_stuck));
    fault_addr = fault_word[5:0];
    fault_mask = 64'd1 << fault_bit[5:0];
    fault_value = (fault_stuck != 0) ? fault_mask : 64'd0;
    if (fault)
      $display("%m: word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_stuck != 0);
  end

  // Read port
  // A write to the same address on the same edge lands after this sample, so the read returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (fault && (raddr_in == fault_addr))
        rdata_out <= (mem[raddr_in] & ~fault_mask) | fault_value;
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // Masked write port
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
