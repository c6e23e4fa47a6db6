module reg_bridge (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_ring,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [3:0]  ring_target,
  input  logic [5:0]  ring_address,
  input  logic [15:0] ring_wdata,
  output logic        ring_idle,
  output logic        ring_done,
  output logic        ring_error,
  output logic [15:0] ring_rdata,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_core,
  output logic        access_start,
  output logic        access_write,
  output logic [3:0]  access_target,
  output logic [5:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        transfer_write;
  logic [3:0]  transfer_target;
  logic [5:0]  transfer_address;
  logic [15:0] transfer_wdata;
  logic [15:0] rdata_hold;
  logic        core_take;

  // ring side
  assign ring_idle = (ring_state == RING_IDLE) & ~acknowledge_seen;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      ring_done <= 1'b0;
      ring_error <= 1'b0;
    end else begin
      ring_done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (ring_start && core_reset_ring) begin
            ring_done <= 1'b1;
            ring_error <= 1'b1;
          end else if (ring_start && ring_idle) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            ring_done <= 1'b1;
            ring_error <= 1'b0;
            ring_state <= RING_RELEASE;
          end else if (core_reset_ring) begin
            request <= 1'b0;
            ring_done <= 1'b1;
            ring_error <= 1'b1;
            ring_state <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          if (!acknowledge_seen) begin
            ring_state <= RING_IDLE;
          end
        end
        default: ring_state <= RING_IDLE;
      endcase
    end
  end

  // held while the request is up, so no reset
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && !acknowledge_seen) begin
      transfer_write <= ring_write;
      transfer_target <= ring_target;
      transfer_address <= ring_address;
      transfer_wdata <= ring_wdata;
    end
    if (ring_state == RING_REQUEST && acknowledge_seen) begin
      ring_rdata <= rdata_hold;
    end
  end

  // core side
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign core_take = (core_state == CORE_IDLE) & request_seen & ~ring_reset_core;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= core_take;
      case (core_state)
        CORE_IDLE: begin
          if (core_take) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done && ring_reset_core) begin
            core_state <= CORE_IDLE;
          end else if (access_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen || ring_reset_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  // request fields taken once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (core_take) begin
      access_write <= transfer_write;
      access_target <= transfer_target;
      access_address <= transfer_address;
      access_wdata <= transfer_wdata;
    end
    if (core_state == CORE_BUSY && access_done) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
