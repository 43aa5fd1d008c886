// AXI4-Lite slave that turns each transfer into one register write or read.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REGISTER ACCESS
  output logic        write_valid,
  output logic [13:0] write_word,     // address bits 15:2
  output logic [31:0] write_data,
  input  logic        write_error,
  output logic        read_valid,
  output logic [13:0] read_word,
  input  logic [31:0] read_data,      // the cycle after read_valid
  input  logic        read_error      // the cycle after read_valid
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  logic address_held;
  logic data_held;
  logic read_address_held;
  logic read_waiting;
  logic unused;

  // Address bits 1:0 are ignored
  assign unused = &{1'b0, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // WRITE
  // A write is taken only while no response waits, so it is done the cycle after both halves arrive. A read in
  // that cycle therefore always follows it.
  assign s_axi_awready = !address_held && !s_axi_bvalid && !rst;
  assign s_axi_wready = !data_held && !s_axi_bvalid && !rst;
  assign write_valid = address_held && data_held;

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_valid) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_error ? RESPONSE_DECERR : RESPONSE_OKAY;
    end else begin
      address_held <= address_held || s_axi_awvalid && s_axi_awready;
      data_held <= data_held || s_axi_wvalid && s_axi_wready;
      s_axi_bvalid <= s_axi_bvalid && !s_axi_bready;
    end
  end

  // READ
  assign s_axi_arready = !read_address_held && !rst;
  assign read_valid = read_address_held && !read_waiting && !s_axi_rvalid;

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[15:2];
    end
    if (read_waiting) begin
      s_axi_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_held <= 1'b0;
      read_waiting <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      read_waiting <= read_valid;
      if (read_waiting) begin
        read_address_held <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_error ? RESPONSE_DECERR : RESPONSE_OKAY;
      end else begin
        read_address_held <= read_address_held || s_axi_arvalid && s_axi_arready;
        s_axi_rvalid <= s_axi_rvalid && !s_axi_rready;
      end
    end
  end

endmodule
