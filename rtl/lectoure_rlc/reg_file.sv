module reg_file (
  input  logic             clk,
  input  logic             reset,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [3:0]       access_target,
  input  logic [5:0]       access_address,
  input  logic [15:0]      access_wdata,
  output logic             access_done,
  output logic [15:0]      access_rdata,
  input  logic             status_format_event,
  input  logic             status_truncated_event,
  output logic [15:0]      tick_divider,
  output logic [7:0]       sn_length,
  output logic [7:0]       bearer_cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [7:0]       bearer_cfg_rvalid,
  input  logic [7:0][15:0] bearer_cfg_rdata
);

  localparam logic [3:0]  TARGET_TOP = 4'd8;
  localparam logic [15:0] BLOCK_ID = 16'h4C52;

  typedef enum logic {
    IDLE,
    READ_WAIT
  } state_t;

  state_t           state;
  logic [3:0]       wait_count;
  logic [15:0]      sn_length_register;
  logic [15:0]      scratch;
  logic [15:0]      status_format_count;
  logic [15:0]      status_truncated_count;
  logic             top_access;
  logic             top_write;
  logic             bearer_access;
  logic [15:0]      top_rdata;
  logic [3:0]       column_rvalid;
  logic [3:0][15:0] column_rdata;
  logic             gather_rvalid;
  logic [15:0]      gather_rdata;

  assign top_access = access_start & (state == IDLE) & (access_target == TARGET_TOP);
  assign top_write = top_access & access_write;
  assign bearer_access = access_start & (state == IDLE) & ~access_target[3];
  assign sn_length = sn_length_register[7:0];

  // top registers
  always_comb begin
    case (access_address)
      6'h00: top_rdata = BLOCK_ID;
      6'h01: top_rdata = tick_divider;
      6'h02: top_rdata = sn_length_register;
      6'h03: top_rdata = status_format_count;
      6'h04: top_rdata = status_truncated_count;
      6'h05: top_rdata = scratch;
      default: top_rdata = 16'h0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_divider <= 16'd800;
      sn_length_register <= 16'h00FF;
      scratch <= 16'h0000;
    end else if (top_write) begin
      case (access_address)
        6'h01: tick_divider <= access_wdata;
        6'h02: sn_length_register <= access_wdata;
        6'h05: scratch <= access_wdata;
        default: ;
      endcase
    end
  end

  // a write clears a counter and wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      status_format_count <= 16'h0000;
      status_truncated_count <= 16'h0000;
    end else begin
      if (top_write && access_address == 6'h03) begin
        status_format_count <= 16'h0000;
      end else if (status_format_event) begin
        status_format_count <= status_format_count + 16'd1;
      end
      if (top_write && access_address == 6'h04) begin
        status_truncated_count <= 16'h0000;
      end else if (status_truncated_event) begin
        status_truncated_count <= status_truncated_count + 16'd1;
      end
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= '0;
      access_done <= 1'b0;
      bearer_cfg_valid <= '0;
    end else begin
      access_done <= 1'b0;
      bearer_cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (bearer_access) begin
            bearer_cfg_valid[access_target[2:0]] <= 1'b1;
            wait_count <= '0;
            if (access_write) begin
              access_done <= 1'b1;
            end else begin
              state <= READ_WAIT;
            end
          end else if (access_start) begin
            access_done <= 1'b1;
          end
        end
        READ_WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (gather_rvalid || wait_count == 4'hF) begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // read data, qualified by access_done
  always_ff @(posedge clk) begin
    if (top_access) begin
      access_rdata <= top_rdata;
    end else if (state == IDLE) begin
      access_rdata <= 16'h0000;
    end else if (gather_rvalid) begin
      access_rdata <= gather_rdata;
    end
  end

  // partition access, one bus for all eight
  always_ff @(posedge clk) begin
    if (bearer_access) begin
      cfg_write <= access_write;
      cfg_addr <= access_address;
      cfg_wdata <= access_wdata;
    end
  end

  // read data gathered at each column, then at the centre
  always_ff @(posedge clk) begin
    if (reset) begin
      column_rvalid <= '0;
      gather_rvalid <= 1'b0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        column_rvalid[column] <= bearer_cfg_rvalid[column] | bearer_cfg_rvalid[column + 4];
      end
      gather_rvalid <= |column_rvalid;
    end
    for (int column = 0; column < 4; column++) begin
      column_rdata[column] <= (bearer_cfg_rvalid[column] ? bearer_cfg_rdata[column] : 16'h0000)
                            | (bearer_cfg_rvalid[column + 4] ? bearer_cfg_rdata[column + 4] : 16'h0000);
    end
    gather_rdata <= column_rdata[0] | column_rdata[1] | column_rdata[2] | column_rdata[3];
  end

endmodule
