// AXI4-Lite register port

module rstore_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Command to the core domain
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h52530100;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic rst;

  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        launching;
  logic        waiting;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        free;
  logic        start_write;
  logic        start_read;
  logic        start;
  logic [11:0] start_addr;
  logic        start_local;
  logic        finish;
  logic        finish_write;
  logic [1:0]  finish_resp;
  logic [31:0] finish_data;

  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        launching_next;
  logic        waiting_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        free_next;

  assign rst = !rst_n;

  // Mask the handshakes with the reset
  // The registers clear one cycle after the reset arrives, so the outputs are also masked directly to keep
  // every channel closed in that first cycle.
  assign s_axi_awready = awready_q && rst_n;
  assign s_axi_wready = wready_q && rst_n;
  assign s_axi_arready = arready_q && rst_n;
  assign s_axi_bvalid = bvalid_q && rst_n;
  assign s_axi_rvalid = rvalid_q && rst_n;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // Pick the next access
  // A write goes first when its address or data was taken in the same cycle as a read address.
  assign free = !launching && !waiting && !bvalid_q && !rvalid_q;
  assign start_write = free && aw_held && w_held;
  assign start_read = free && ar_held && !aw_held && !w_held;
  assign start = start_write || start_read;
  assign start_addr = start_write ? aw_addr : ar_addr;

  // Answer ID, unaligned addresses and core accesses during a core reset here
  assign start_local = start_addr[11:2] == 10'd0 || start_addr[1:0] != 2'd0 || !core_rst_n;

  // Collect the response
  always_comb begin
    finish = 1'b0;
    finish_write = req_write;
    finish_resp = RESP_SLVERR;
    finish_data = '0;
    if (waiting) begin
      if (!core_rst_n) begin
        finish = 1'b1;
      end else if (ack_toggle == req_toggle) begin
        finish = 1'b1;
        finish_resp = ack_error ? RESP_SLVERR : RESP_OKAY;
        finish_data = ack_rdata;
      end
    end else if (launching) begin
      finish = !core_rst_n;
    end else if (start && start_local) begin
      finish = 1'b1;
      finish_write = start_write;
      if (start_read && start_addr == 12'h000) begin
        finish_resp = RESP_OKAY;
        finish_data = ID_VALUE;
      end
    end
  end

  // Compute the next channel state
  assign aw_held_next = aw_take || (aw_held && !start_write);
  assign w_held_next = w_take || (w_held && !start_write);
  assign ar_held_next = ar_take || (ar_held && !start_read);
  assign launching_next = start && !start_local;
  assign waiting_next = (waiting && !finish) || (launching && core_rst_n);
  assign bvalid_next = (bvalid_q && !s_axi_bready) || (finish && finish_write);
  assign rvalid_next = (rvalid_q && !s_axi_rready) || (finish && !finish_write);
  assign free_next = !launching_next && !waiting_next && !bvalid_next && !rvalid_next;

  // Update the channel state
  // A write channel stays open while the write's other half is held, even with a read address held, because the
  // read can start only after that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      launching <= 1'b0;
      waiting <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      launching <= launching_next;
      waiting <= waiting_next;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      awready_q <= free_next && !aw_held_next && (w_held_next || !ar_held_next);
      wready_q <= free_next && !w_held_next && (aw_held_next || !ar_held_next);
      arready_q <= free_next && !ar_held_next && !aw_held_next && !w_held_next;
    end
  end

  // Hold the accepted channels
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_addr <= '0;
      w_data <= '0;
      w_strb <= '0;
      ar_addr <= '0;
    end else begin
      if (aw_take) begin
        aw_addr <= s_axi_awaddr;
      end
      if (w_take) begin
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      if (ar_take) begin
        ar_addr <= s_axi_araddr;
      end
    end
  end

  // Launch a command to the core
  // The payload is set one cycle ahead of the toggle, so the core can decode it before the command arrives.
  // An access answered here also sets it, which is harmless because the core acts only on a toggle change.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      if (start) begin
        req_write <= start_write;
        req_addr <= start_addr[11:2];
        req_wdata <= w_data;
        req_wstrb <= w_strb;
      end
      if (launching && core_rst_n) begin
        req_toggle <= !req_toggle;
      end
    end
  end

  // Register the responses
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (finish) begin
      if (finish_write) begin
        s_axi_bresp <= finish_resp;
      end else begin
        s_axi_rresp <= finish_resp;
        s_axi_rdata <= finish_data;
      end
    end
  end

endmodule
