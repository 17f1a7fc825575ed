// Single-port RAM model

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg         fault;
  reg [7:0]   fault_addr;
  reg [127:0] fault_mask;
  reg [127:0] fault_value;
  string      fault_text;
  string      fault_path;
  integer     fault_word;
  integer     fault_bit;
  integer     fault_stuck;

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
  // +ram_fault names the instances by text in their path, with * for any text, because the flattened netlists
  // rename some levels (u_slice0*g_bank[3] finds u_slice0.u_bank.g_bank[3] and u_slice0.u_u_bank.g_bank[3]). The
  // cell is bit 0 of the last word, stuck at 0, unless +ram_fault_addr, +ram_fault_bit or +ram_fault_value say
  // otherwise.
  initial begin
    fault = 1'b0;
    fault_word = 255;
    fault_bit = 0;
    fault_stuck = 0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      fault_path = $sformatf("%m");
      fault = path_matches(fault_path, fault_text);
    end
    void'($value$plusargs("ram_fault_addr=%d", fault_word));
    void'($value$plusargs("ram_fault_bit=%d", fault_bit));
    void'($value$plusargs("ram_fault_value=%d", fault_stuck));
    fault_addr = fault_word[7:0];
    fault_mask = 128'd1 << fault_bit[6:0];
    fault_value = (fault_stuck != 0) ? fault_mask : 128'd0;
    if (fault)
      $display("%m: word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_stuck != 0);
  end

  // Write or read
  // A write overwrites the word and leaves rd_out holding the last read.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      if (fault && (addr_in == fault_addr))
        rd_out <= (mem[addr_in] & ~fault_mask) | fault_value;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
