// Registers and memory windows
module reg_file (
  input              clk,
  input              rst_n,
  input              hs_req,
  input      [15:2]  hs_addr,
  input      [31:0]  hs_wdata,
  input              hs_write,
  output reg         hs_ack,
  output reg [31:0]  hs_rdata,
  output reg         hs_error,
  output reg         irq_source,
  output reg         cal_start,
  output reg         fold_start,
  output reg [2:0]   avg_log2,
  output reg         ref_select,
  output reg [7:0]   first_element,
  output reg [7:0]   last_element,
  output reg [7:0]   channel_mask,
  output reg [11:0]  window_delay,
  output reg [23:0]  common_delay,
  output reg [26:0]  ref_amplitude,
  output reg [19:0]  carrier_period,
  output reg [15:0]  sample_scale,
  output reg [15:0]  half_pitch,
  output reg [3:0]   law_mask,
  output     [159:0] rx_pos_x,
  output     [159:0] rx_pos_y,
  output     [159:0] rx_pos_z,
  input              cal_busy,
  input              fold_busy,
  input      [7:0]   cur_element,
  input      [8:0]   elements_done,
  input      [15:0]  element_cycles_max,
  input              cal_done,
  input              fold_done,
  input              elem_done,
  input              no_signal,
  input              firing_restart,
  input      [3:0]   law_overflow,
  input              bist_owns,
  output             host_idle,
  output reg         host_req,
  output reg         host_write,
  output reg [4:0]   host_index,
  output reg [7:0]   host_addr,
  output reg [31:0]  host_wdata,
  input      [703:0] mem_rdata
);

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] MEM_REQUEST = 3'd1;
  localparam [2:0] MEM_WAIT    = 3'd2;
  localparam [2:0] MEM_READ    = 3'd3;
  localparam [2:0] ACK         = 3'd4;

  // Name the register words
  localparam [5:0] ID             = 6'd0;
  localparam [5:0] CTRL           = 6'd1;
  localparam [5:0] STATUS         = 6'd2;
  localparam [5:0] EVENTS         = 6'd3;
  localparam [5:0] IRQ_ENABLE     = 6'd4;
  localparam [5:0] CAL_CFG        = 6'd5;
  localparam [5:0] WINDOW_DELAY   = 6'd6;
  localparam [5:0] COMMON_DELAY   = 6'd7;
  localparam [5:0] REF_AMPLITUDE  = 6'd8;
  localparam [5:0] CARRIER_PERIOD = 6'd9;
  localparam [5:0] SAMPLE_SCALE   = 6'd10;
  localparam [5:0] HALF_PITCH     = 6'd11;
  localparam [5:0] FOLD_CFG       = 6'd12;
  localparam [5:0] ELEMENT_CYCLES = 6'd13;

  localparam [31:0] ID_VALUE = 32'h7CE1_0100;

  reg  [2:0]  state;
  reg  [4:0]  engine_events;
  reg  [3:0]  law_events;
  reg  [4:0]  engine_irq_enable;
  reg  [3:0]  law_irq_enable;
  wire [11:0] events;
  wire [11:0] irq_enable;
  reg         mapped;
  reg         read_only;
  reg  [31:0] read_value;
  reg  [31:0] mem_word;
  wire        req_sync;
  wire        access_start;
  wire [5:0]  word;
  wire        register_space;
  wire [5:0]  window;
  wire        memory_space;
  wire [4:0]  index;
  wire        memory_owned;
  wire        memory_refused;
  wire        ctrl_write;
  wire        cal_request;
  wire        fold_request;
  wire        engine_idle;
  wire        start_refused;
  wire        register_error;
  wire        register_write;
  wire        event_write;
  wire [2:0]  rx_channel;

  // Synchronize the request
  sync_cell u_req_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (hs_req),
    .q       (req_sync)
  );

  assign access_start = state == IDLE && req_sync;
  assign host_idle    = state == IDLE && !req_sync;

  // Decode the address
  assign word           = hs_addr[7:2];
  assign register_space = hs_addr[15:8] == 8'h00;
  assign window         = hs_addr[15:10];
  assign memory_space   = window >= 6'd4 && window <= 6'd25;
  assign index          = window[4:0] - 5'd4;
  assign rx_channel     = word[2:0];

  // Read the register fields
  always @(*) begin
    mapped     = 1'b1;
    read_only  = 1'b0;
    read_value = 32'b0;
    case (word)
      ID: begin
        read_only  = 1'b1;
        read_value = ID_VALUE;
      end
      CTRL: begin
        read_value = 32'b0;
      end
      STATUS: begin
        read_only  = 1'b1;
        read_value = {7'b0, elements_done, cur_element, 5'b0, bist_owns, fold_busy, cal_busy};
      end
      EVENTS: begin
        read_value = {20'b0, events};
      end
      IRQ_ENABLE: begin
        read_value = {20'b0, irq_enable};
      end
      CAL_CFG: begin
        read_value = {channel_mask, last_element, first_element, 4'b0, ref_select, avg_log2};
      end
      WINDOW_DELAY: begin
        read_value = {20'b0, window_delay};
      end
      COMMON_DELAY: begin
        read_value = {8'b0, common_delay};
      end
      REF_AMPLITUDE: begin
        read_value = {5'b0, ref_amplitude};
      end
      CARRIER_PERIOD: begin
        read_value = {12'b0, carrier_period};
      end
      SAMPLE_SCALE: begin
        read_value = {16'b0, sample_scale};
      end
      HALF_PITCH: begin
        read_value = {16'b0, half_pitch};
      end
      FOLD_CFG: begin
        read_value = {28'b0, law_mask};
      end
      ELEMENT_CYCLES: begin
        read_only  = 1'b1;
        read_value = {16'b0, element_cycles_max};
      end
      default: begin
        if (word[5:3] == 3'd2)
          read_value = {12'b0, rx_pos_x[20*rx_channel +: 20]};
        else if (word[5:3] == 3'd3)
          read_value = {12'b0, rx_pos_y[20*rx_channel +: 20]};
        else if (word[5:3] == 3'd4)
          read_value = {12'b0, rx_pos_z[20*rx_channel +: 20]};
        else
          mapped = 1'b0;
      end
    endcase
  end

  // Check the engine starts
  assign engine_idle   = !cal_busy && !fold_busy && !bist_owns;
  assign ctrl_write    = register_space && word == CTRL && hs_write;
  assign cal_request   = ctrl_write && hs_wdata[0];
  assign fold_request  = ctrl_write && hs_wdata[1];
  assign start_refused = (cal_request && fold_request) || ((cal_request || fold_request) && !engine_idle);

  assign register_error = !mapped || (hs_write && read_only) || start_refused;
  assign register_write = access_start && register_space && hs_write && !register_error;

  // Check memory ownership
  assign memory_owned = index < 5'd17 ? cal_busy :
                        index == 5'd17 ? (cal_busy || fold_busy) :
                        fold_busy;
  assign memory_refused = bist_owns || memory_owned || (hs_write && index < 5'd16);

  // Perform the access
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      hs_ack     <= 1'b0;
      host_req   <= 1'b0;
      host_write <= 1'b0;
      host_index <= 5'd0;
      host_addr  <= 8'd0;
      host_wdata <= 32'b0;
      cal_start  <= 1'b0;
      fold_start <= 1'b0;
    end else begin
      cal_start  <= 1'b0;
      fold_start <= 1'b0;
      host_req   <= 1'b0;

      case (state)
        IDLE: begin
          if (req_sync) begin
            if (memory_space && !memory_refused) begin
              host_req   <= 1'b1;
              host_write <= hs_write;
              host_index <= index;
              host_addr  <= hs_addr[9:2];
              host_wdata <= hs_wdata;
              state      <= MEM_REQUEST;
            end else if (memory_space) begin
              hs_ack   <= 1'b1;
              state    <= ACK;
            end else if (register_space) begin
              hs_ack     <= 1'b1;
              cal_start  <= register_write && cal_request;
              fold_start <= register_write && fold_request;
              state      <= ACK;
            end else begin
              hs_ack   <= 1'b1;
              state    <= ACK;
            end
          end
        end

        MEM_REQUEST: begin
          state <= MEM_WAIT;
        end

        MEM_WAIT: begin
          state <= MEM_READ;
        end

        MEM_READ: begin
          hs_ack   <= 1'b1;
          state    <= ACK;
        end

        default: begin
          if (!req_sync) begin
            hs_ack <= 1'b0;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the response without reset, so that it stays as given until the
  // pclk side has taken it, even when the clk domain resets meanwhile.
  always @(posedge clk) begin
    if (access_start && !(memory_space && !memory_refused)) begin
      hs_rdata <= register_space && !hs_write ? read_value : 32'b0;
      hs_error <= register_space ? register_error : 1'b1;
    end else if (state == MEM_READ) begin
      hs_rdata <= host_write ? 32'b0 : mem_word;
      hs_error <= 1'b0;
    end
  end

  // Select the memory word
  integer m;

  always @(*) begin
    mem_word = 32'b0;
    for (m = 0; m < 22; m = m + 1)
      if (host_index == m[4:0])
        mem_word = mem_rdata[32*m +: 32];
  end

  // Write the configuration registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_log2          <= 3'd2;
      ref_select        <= 1'b0;
      first_element     <= 8'd0;
      last_element      <= 8'd255;
      channel_mask      <= 8'hFF;
      window_delay      <= 12'd0;
      common_delay      <= 24'd0;
      ref_amplitude     <= 27'd0;
      carrier_period    <= 20'd0;
      sample_scale      <= 16'd8456;
      half_pitch        <= 16'd0;
      law_mask          <= 4'hF;
      engine_irq_enable <= 5'd0;
      law_irq_enable    <= 4'd0;
    end else if (register_write) begin
      case (word)
        IRQ_ENABLE: begin
          engine_irq_enable <= hs_wdata[4:0];
          law_irq_enable    <= hs_wdata[11:8];
        end
        CAL_CFG: begin
          avg_log2      <= hs_wdata[2:0];
          ref_select    <= hs_wdata[3];
          first_element <= hs_wdata[15:8];
          last_element  <= hs_wdata[23:16];
          channel_mask  <= hs_wdata[31:24];
        end
        WINDOW_DELAY: begin
          window_delay <= hs_wdata[11:0];
        end
        COMMON_DELAY: begin
          common_delay <= hs_wdata[23:0];
        end
        REF_AMPLITUDE: begin
          ref_amplitude <= hs_wdata[26:0];
        end
        CARRIER_PERIOD: begin
          carrier_period <= hs_wdata[19:0];
        end
        SAMPLE_SCALE: begin
          sample_scale <= hs_wdata[15:0];
        end
        HALF_PITCH: begin
          half_pitch <= hs_wdata[15:0];
        end
        FOLD_CFG: begin
          law_mask <= hs_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Write the receiver positions
  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_position
      reg [19:0] x;
      reg [19:0] y;
      reg [19:0] z;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x <= 20'd0;
          y <= 20'd0;
          z <= 20'd0;
        end else if (register_write && (rx_channel == position)) begin
          if (word[5:3] == 3'd2)
            x <= hs_wdata[19:0];
          if (word[5:3] == 3'd3)
            y <= hs_wdata[19:0];
          if (word[5:3] == 3'd4)
            z <= hs_wdata[19:0];
        end
      end

      assign rx_pos_x[20*position +: 20] = x;
      assign rx_pos_y[20*position +: 20] = y;
      assign rx_pos_z[20*position +: 20] = z;
    end
  endgenerate

  // Events are sticky, and a new event wins over a clear in the same cycle.
  assign event_write = register_write && word == EVENTS;
  assign events      = {law_events, 3'b0, engine_events};
  assign irq_enable  = {law_irq_enable, 3'b0, engine_irq_enable};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_events <= 5'b0;
      law_events    <= 4'b0;
      irq_source    <= 1'b0;
    end else begin
      engine_events <= (engine_events & ~({5{event_write}} & hs_wdata[4:0])) | {firing_restart, no_signal, elem_done, fold_done, cal_done};
      law_events    <= (law_events & ~({4{event_write}} & hs_wdata[11:8])) | law_overflow;
      irq_source    <= (events & irq_enable) != 12'b0;
    end
  end

endmodule
