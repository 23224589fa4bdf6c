module mtd_ahb
  import mtd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        req,
  output logic [9:0]  hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic        core_alive,
  input  logic [31:0] rdata_hold,
  input  logic        refused
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ack_seen;
  logic        alive_seen;
  logic        address_phase;
  logic        decode_refuse;
  logic        accept;
  logic        ack_arrived;
  logic        core_refused;
  logic        req_next;
  logic [9:0]  word_addr;

  // no fabric reset on these two: they follow the core's live levels, so the
  // first access after a fabric reset is not refused for a stale core alive
  mtd_sync ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_seen)
  );

  mtd_sync alive_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_alive),
    .q(alive_seen)
  );

  // address phase decode
  assign word_addr = haddr[11:2];
  assign address_phase = hsel && htrans[1] && hready && (state == IDLE || state == ERROR_LAST);

  assign decode_refuse = hsize != 3'b010
                      || haddr[1:0] != 2'b00
                      || !reg_defined(word_addr)
                      || (hwrite && !reg_writable(word_addr))
                      || !alive_seen;

  assign accept = address_phase && !decode_refuse;

  // refused and rdata_hold are stable once the synchronized ack is seen
  assign ack_arrived = req && ack_seen;
  assign core_refused = ack_arrived && refused;

  // unused state codes end in an error response
  always_comb begin
    state_next = ERROR_FIRST;
    req_next = 1'b0;
    case (state)
      IDLE,
      ERROR_LAST: begin
        state_next = IDLE;
        if (address_phase && decode_refuse) begin
          state_next = ERROR_FIRST;
        end else if (address_phase) begin
          state_next = DATA;
        end
      end
      DATA,
      WAIT: begin
        state_next = WAIT;
        req_next = req || !ack_seen;
        if (core_refused) begin
          state_next = ERROR_FIRST;
          req_next = 1'b0;
        end else if (ack_arrived) begin
          state_next = IDLE;
          req_next = 1'b0;
        end else if (!alive_seen) begin
          state_next = ERROR_FIRST;
          req_next = 1'b0;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
    endcase
  end

  // state, handshake and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      state <= state_next;
      req <= req_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_LAST;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
      if (ack_arrived) begin
        hrdata <= rdata_hold;
      end
    end
  end

  // held access, no reset
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_addr <= word_addr;
      hold_write <= hwrite;
    end
    if (state == DATA && hold_write) begin
      hold_wdata <= hwdata;
    end
  end

  // handshake rules
  req_after_ack_low : assert property (@(posedge clk) disable iff (!rst_n)
    !(req && !$past(req)) || !$past(ack_seen));
  req_only_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    !req || state == WAIT);
  hold_stable : assert property (@(posedge clk) disable iff (!rst_n)
    !(req && $past(req)) || (hold_addr == $past(hold_addr) && hold_write == $past(hold_write)));
  wdata_stable : assert property (@(posedge clk) disable iff (!rst_n)
    !(req && $past(req) && hold_write) || hold_wdata == $past(hold_wdata));

endmodule
