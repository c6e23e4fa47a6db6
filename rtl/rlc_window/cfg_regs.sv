module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // register access
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        read_valid,

  // settings
  output logic        sn_long,
  output logic [15:0] poll_pdu,
  output logic [15:0] poll_byte,
  output logic [15:0] t_poll_retransmit,
  output logic [5:0]  max_retx,

  // state
  input  logic [17:0] tx_next_ack,
  input  logic [17:0] tx_next,
  input  logic        window_empty,
  input  logic        poll_running,
  input  logic        pdu_full,

  // counter events, in address order from 0x10
  input  logic [11:0] events
);

  localparam logic [5:0] ADDR_SN_LENGTH = 6'h00;
  localparam logic [5:0] ADDR_POLL_PDU = 6'h01;
  localparam logic [5:0] ADDR_POLL_BYTE = 6'h02;
  localparam logic [5:0] ADDR_T_POLL_RETRANSMIT = 6'h03;
  localparam logic [5:0] ADDR_MAX_RETX = 6'h04;
  localparam logic [5:0] ADDR_TX_NEXT_ACK_LOW = 6'h08;
  localparam logic [5:0] ADDR_TX_NEXT_ACK_HIGH = 6'h09;
  localparam logic [5:0] ADDR_TX_NEXT_LOW = 6'h0a;
  localparam logic [5:0] ADDR_TX_NEXT_HIGH = 6'h0b;
  localparam logic [5:0] ADDR_STATUS = 6'h0c;

  logic        write_now;
  logic        max_reached;
  logic [15:0] counter [12];

  assign write_now = access && write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_long <= 1'b1;
      poll_pdu <= 16'd16;
      poll_byte <= 16'd64;
      t_poll_retransmit <= 16'd45;
      max_retx <= 6'd8;
    end else if (write_now) begin
      // the SN length changes only while the window is empty
      if (address == ADDR_SN_LENGTH && window_empty) begin
        sn_long <= write_data[0];
      end
      if (address == ADDR_POLL_PDU) begin
        poll_pdu <= write_data;
      end
      if (address == ADDR_POLL_BYTE) begin
        poll_byte <= write_data;
      end
      if (address == ADDR_T_POLL_RETRANSMIT) begin
        t_poll_retransmit <= write_data;
      end
      if (address == ADDR_MAX_RETX) begin
        max_retx <= write_data[5:0];
      end
    end
  end

  // sticky maximum count, write one to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_reached <= 1'b0;
    end else if (write_now && address == ADDR_STATUS && write_data[1]) begin
      max_reached <= 1'b0;
    end else if (events[7]) begin
      max_reached <= 1'b1;
    end
  end

  // counters, a write clears and wins over an increment
  for (genvar number = 0; number < 12; number++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [15:0] count_q;

    assign clear = !rst_n || (write_now && address == 6'h10 + 6'(number));

    clock_gate u_counter_clock_gate (
      .clk         (clk),
      .enable      (clear || events[number]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      count_q <= clear ? 16'd0 : count_q + 16'd1;
    end

    assign counter[number] = count_q;
  end

  // read data two cycles after the access
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (address)
      ADDR_SN_LENGTH: read_value = {15'd0, sn_long};
      ADDR_POLL_PDU: read_value = poll_pdu;
      ADDR_POLL_BYTE: read_value = poll_byte;
      ADDR_T_POLL_RETRANSMIT: read_value = t_poll_retransmit;
      ADDR_MAX_RETX: read_value = {10'd0, max_retx};
      ADDR_TX_NEXT_ACK_LOW: read_value = tx_next_ack[15:0];
      ADDR_TX_NEXT_ACK_HIGH: read_value = {14'd0, tx_next_ack[17:16]};
      ADDR_TX_NEXT_LOW: read_value = tx_next[15:0];
      ADDR_TX_NEXT_HIGH: read_value = {14'd0, tx_next[17:16]};
      ADDR_STATUS: read_value = {13'd0, pdu_full, max_reached, poll_running};
      default: begin
        if (address[5:4] == 2'b01 && address[3:0] < 4'd12) begin
          read_value = counter[address[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access && !write;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_data <= read_value;
    end
  end

endmodule
