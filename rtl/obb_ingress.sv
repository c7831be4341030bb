module obb_ingress #(
  parameter int WIDTH = 208
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n_sync,
  input  logic         open_next,
  input  logic         qin0_valid,
  input  logic [WIDTH-1:0] qin0_data,
  input  logic         qin1_valid,
  input  logic [WIDTH-1:0] qin1_data,
  output logic         qin_ready,
  output logic         accept,
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_quote_valid,
  output logic [WIDTH-1:0] head_data0,
  output logic [WIDTH-1:0] head_data1,
  output logic [1:0]   occupancy,
  input  logic         checks_on
);

  logic         ready_q;
  logic         tail_valid;
  logic [1:0]   tail_quote_valid;
  logic [WIDTH-1:0] tail_data0;
  logic [WIDTH-1:0] tail_data1;
  logic         head_load_input;
  logic         head_load_tail;
  logic         tail_load_input;
  logic         head_valid_next;
  logic         tail_valid_next;

  // acceptance
  // The ready register is gated by the unregistered synchronized reset, so
  // ready falls as soon as rst_n asserts, between clk edges.
  assign qin_ready = ready_q & core_rst_n_sync;
  assign accept = qin_ready & (qin0_valid | qin1_valid);

  // head and tail moves
  assign head_load_tail = pop & tail_valid;
  assign head_load_input = accept & ((~head_valid & ~tail_valid) | (pop & ~tail_valid));
  assign tail_load_input = accept & ~head_load_input;

  assign head_valid_next = head_load_tail | head_load_input | (head_valid & ~pop);
  assign tail_valid_next = tail_load_input | (tail_valid & ~pop);

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      head_quote_valid <= 2'b00;
      tail_valid <= 1'b0;
      tail_quote_valid <= 2'b00;
    end
    else begin
      ready_q <= open_next & ~(head_valid_next & tail_valid_next);
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;

      if (head_load_tail) begin
        head_quote_valid <= tail_quote_valid;
      end
      else if (head_load_input) begin
        head_quote_valid <= {qin1_valid, qin0_valid};
      end
      else if (pop) begin
        head_quote_valid <= 2'b00;
      end

      if (tail_load_input) begin
        tail_quote_valid <= {qin1_valid, qin0_valid};
      end
      else if (pop) begin
        tail_quote_valid <= 2'b00;
      end
    end
  end

  // quote data, sampled only with its valid
  always_ff @(posedge clk) begin
    if (head_load_tail) begin
      head_data0 <= tail_data0;
      head_data1 <= tail_data1;
    end
    else if (head_load_input) begin
      if (qin0_valid) begin
        head_data0 <= qin0_data;
      end
      if (qin1_valid) begin
        head_data1 <= qin1_data;
      end
    end

    if (tail_load_input) begin
      if (qin0_valid) begin
        tail_data0 <= qin0_data;
      end
      if (qin1_valid) begin
        tail_data1 <= qin1_data;
      end
    end
  end

  assign occupancy = {1'b0, head_valid} + {1'b0, tail_valid};

  // a pop always finds a head, and an accepted pair always finds room
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!pop || head_valid);
      assert (!accept || !(head_valid && tail_valid));
    end
  end

endmodule
