module esq_apb (
  input  logic apb_clk,
  input  logic apb_rst,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [19:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic clk,
  input  logic rst,
  input  logic core_alive,
  output logic access_start,
  output logic access_write,
  output logic [19:0] access_address,
  output logic [31:0] access_data,
  input  logic access_done,
  input  logic [31:0] access_read_data,
  input  logic access_error
);

  // apb side: held request
  logic request;
  logic [19:0] held_address;
  logic held_write;
  logic [31:0] held_data;
  logic acknowledge_sync;
  logic core_alive_sync;
  logic take;
  logic finish;
  logic [31:0] response_data;
  logic response_error;

  // A new request rises only while the acknowledge of the last one is seen low,
  // so an acknowledge left over from a withdrawn request completes nothing.
  assign take = apb_psel & apb_penable & !request & !apb_pready & !acknowledge_sync & core_alive_sync;
  assign finish = request & (acknowledge_sync | !core_alive_sync);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      request <= take | (request & !finish);
      apb_pready <= finish;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (take) begin
      held_address <= apb_paddr;
      held_write <= apb_pwrite;
      held_data <= apb_pwdata;
    end
  end

  // A core reset that cuts a request ends the transfer with an error.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pslverr <= 1'b0;
    end else if (finish) begin
      apb_pslverr <= acknowledge_sync ? response_error : 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (finish) begin
      apb_prdata <= acknowledge_sync ? response_data : 32'd0;
    end
  end

  // synchronizers
  logic request_sync;
  logic acknowledge;

  esq_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  esq_sync u_acknowledge_sync (
    .clk(apb_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  esq_sync u_alive_sync (
    .clk(apb_clk),
    .d  (core_alive),
    .q  (core_alive_sync)
  );

  // core side: handshake
  // After a reset the core waits for the request to fall, so that a request
  // raised before the reset is never taken.
  typedef enum logic [1:0] {
    CORE_ARM,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic request_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_ARM;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
      request_lost <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (core_state)
        CORE_ARM: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_BUSY;
            access_start <= 1'b1;
            request_lost <= 1'b0;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            if (request_lost | !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end else if (!request_sync) begin
            request_lost <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // held address and data, taken once the synchronized request is seen
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) & request_sync) begin
      access_address <= held_address;
      access_write <= held_write;
      access_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      response_data <= access_read_data;
      response_error <= access_error;
    end
  end

endmodule
