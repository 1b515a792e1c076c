// Register ring node 1: passes foreign frames on and turns its own requests into core accesses.
module ring_node #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,
  input  logic        scan_en,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int          STAGES       = 6;       // input register and five masked stages
  localparam logic [3:0]  CMD_READ     = 4'h1;
  localparam logic [3:0]  CMD_WRITE    = 4'h2;
  localparam logic [3:0]  CMD_RESPONSE = 4'h8;
  localparam logic [3:0]  STATUS_DONE  = 4'h0;
  localparam logic [3:0]  STATUS_RESET = 4'h1;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    ACCESS,
    RESPOND
  } state_t;

  // DELAY LINE

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][15:0] stage_data;
  logic [1:0]              word_index;     // position of stage 0 in its frame
  logic                    dropping;
  logic                    own_request;
  logic                    drop_word;

  assign own_request = stage_valid[0] && (word_index == 2'd0)
                       && (stage_data[0][7:4] == NODE)
                       && (stage_data[0][15:12] == CMD_READ || stage_data[0][15:12] == CMD_WRITE);
  assign drop_word   = own_request | (dropping & stage_valid[0] & (word_index != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_data  <= '0;
      word_index  <= '0;
      dropping    <= 1'b0;
    end else begin
      stage_valid[0] <= ring_in_valid;
      stage_data[0]  <= ring_in_data;
      word_index     <= (ring_in_valid & stage_valid[0]) ? word_index + 2'd1 : 2'd0;

      if (own_request) begin
        dropping <= 1'b1;
      end else if (!stage_valid[0] || word_index == 2'd3) begin
        dropping <= 1'b0;
      end

      stage_valid[1] <= stage_valid[0] & ~drop_word;
      stage_data[1]  <= stage_data[0];
      for (int i = 2; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_data[i]  <= stage_data[i-1];
      end
    end
  end

  // REQUEST CAPTURE

  state_t      state;
  logic        capturing;
  logic        field_clk;
  logic        field_enable;
  logic        take_ack;
  logic [3:0]  tag;
  logic [15:0] address;
  logic [3:0]  status;
  logic [31:0] response_data;
  logic        ack_seen;
  logic        core_ready;
  logic        handshake_rst_n;

  // A request that finds the node busy is dropped from the ring and never answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
    end else if (own_request) begin
      capturing <= (state == IDLE);
    end else if (!stage_valid[0] || word_index == 2'd3) begin
      capturing <= 1'b0;
    end
  end

  assign take_ack     = (state == ACCESS) & ack_seen;
  assign field_enable = (own_request & (state == IDLE)) | capturing | take_ack | ~rst_n;   // open in reset to load the reset values

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      ((field_enable) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  // The request fields have no reset, because the core can still run an
  // access after the ring reset has asserted and must then see the request's
  // own fields. They load only in IDLE or while capturing, never in reset.
  always_ff @(posedge field_clk) begin
    if (own_request && state == IDLE) begin
      tag       <= stage_data[0][3:0];
      reg_write <= (stage_data[0][15:12] == CMD_WRITE);
    end
    if (capturing && stage_valid[0]) begin
      case (word_index)
        2'd1:    address          <= stage_data[0];
        2'd2:    reg_wdata[31:16] <= stage_data[0];
        default: reg_wdata[15:0]  <= stage_data[0];
      endcase
    end
  end

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (take_ack) begin
      response_data <= reg_rdata;
    end
  end

  assign reg_addr = address[11:0];

  // CORE HANDSHAKE

  // core_up falls asynchronously, so the state machine only looks at its synchronized copy.
  sync_bit u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_ready)
  );

  assign handshake_rst_n = rst_n & core_up;

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  logic       request_complete;
  logic       response_start;
  logic       response_sent;
  logic       inserting;
  logic [1:0] response_index;

  assign request_complete = capturing & stage_valid[0] & (word_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      status <= STATUS_DONE;
    end else begin
      case (state)
        IDLE: begin
          if (request_complete) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!core_ready) begin
            status <= STATUS_RESET;
            state  <= RESPOND;
          end else if (!ack_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (ack_seen) begin
            status <= STATUS_DONE;
            state  <= RESPOND;
          end else if (!core_ready) begin
            status <= STATUS_RESET;
            state  <= RESPOND;
          end
        end
        default: begin
          if (response_sent) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= (state == LAUNCH || state == ACCESS) & core_ready & ~ack_seen;
    end
  end

  // RESPONSE

  logic [15:0] response_word;
  logic [15:0] response_head;
  logic [31:0] response_value;

  assign response_head  = {(reg_write ? CMD_WRITE : CMD_READ) | CMD_RESPONSE, status, NODE, tag};
  assign response_value = (reg_write ? reg_wdata : (status == STATUS_DONE ? response_data : 32'd0));

  always_comb begin
    case (response_index)
      2'd0:    response_word = response_head;
      2'd1:    response_word = address;
      2'd2:    response_word = response_value[31:16];
      default: response_word = response_value[15:0];
    endcase
  end

  // Start only into a gap: the word now on the output and the next five words
  // of the delay line are idle, which leaves an idle cycle on both sides.
  assign response_start = (state == RESPOND) & ~inserting & ~ring_out_valid & ~(|stage_valid[STAGES-1:1]);
  assign response_sent  = inserting & (response_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inserting      <= 1'b0;
      response_index <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      if (response_start) begin
        inserting <= 1'b1;
      end else if (response_sent) begin
        inserting <= 1'b0;
      end
      if (response_start || inserting) begin
        response_index <= response_index + 2'd1;
      end

      if (response_start || inserting) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= response_word;
      end else begin
        ring_out_valid <= stage_valid[STAGES-1];
        ring_out_data  <= stage_valid[STAGES-1] ? stage_data[STAGES-1] : 16'd0;
      end
    end
  end

  // CHECKS

  no_collision : assert property (@(posedge clk) disable iff (!rst_n) !(inserting && stage_valid[STAGES-1]));

endmodule
