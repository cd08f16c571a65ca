// AHB-Lite slave on hclk, in front of the core-domain register bank
//
// Every legal word access is handed to the core through a four-phase request and acknowledge,
// with wait states until the acknowledge comes back through its synchronizer. Address, write
// data and read data cross in holding registers without reset, so a reset on either side never
// changes a word in flight. While the core is in reset or not yet armed, the request is dropped
// and any access that the core could not answer ends with a two-cycle ERROR.
module csc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // handshake with the register bank
  output logic        request,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic        armed,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  logic       fabric_rst_n;
  logic       core_running;
  logic       core_running_sync;
  logic       armed_sync;
  logic       acknowledge_sync;
  logic       available;

  state_t     state;
  state_t     state_next;
  logic [9:0] transfer_address;
  logic       transfer_write;
  logic       accept;
  logic       legal;
  logic       launch;
  logic       complete;

  // synchronizers
  csc_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_sync_n (fabric_rst_n)
  );

  // The core-reset flag is set asynchronously by rst_n. It passes a second synchronizer so
  // that its rise, too, reaches the slave logic on an hclk edge.
  csc_reset_sync u_core_reset (
    .clk        (hclk),
    .rst_n      (rst_n),
    .rst_sync_n (core_running)
  );

  csc_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_running),
    .q   (core_running_sync)
  );

  csc_sync u_armed_sync (
    .clk (hclk),
    .d   (armed),
    .q   (armed_sync)
  );

  csc_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign available = core_running_sync & armed_sync;

  // address phase
  assign accept = (state == IDLE || state == ERROR_SECOND) && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && available;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (accept && legal)
          state_next = LAUNCH;
        else if (accept)
          state_next = ERROR_FIRST;
        else
          state_next = IDLE;
      end
      LAUNCH: begin
        if (!available)
          state_next = ERROR_FIRST;
        else if (!request && !acknowledge_sync)
          state_next = WAIT;
      end
      WAIT: begin
        if (!available)
          state_next = ERROR_FIRST;
        else if (acknowledge_sync)
          state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign launch = fabric_rst_n && state == LAUNCH && state_next == WAIT;
  assign complete = fabric_rst_n && state == WAIT && state_next == IDLE;

  // response registers at the pins
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
      ahb_hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
    end
  end

  always_ff @(posedge hclk) begin
    ahb_hrdata <= complete && !hold_write ? read_data : '0;
  end

  // transfer and holding registers
  always_ff @(posedge hclk) begin
    if (accept) begin
      transfer_address <= ahb_haddr[11:2];
      transfer_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_address <= transfer_address;
      hold_write <= transfer_write;
      hold_wdata <= ahb_hwdata;
    end
  end

  // A fabric reset leaves a raised request alone until its acknowledge, so the core never
  // loses a request half way through the handshake. Only an unavailable core clears it.
  always_ff @(posedge hclk) begin
    if (!available)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

endmodule
