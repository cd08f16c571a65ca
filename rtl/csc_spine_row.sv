// Spine pipeline stages placed at one slice row
//
// Each row registers the CPR bundles of the rows north of it, the results of its own and
// the southern rows on their way north, and the feedback of its own and the northern rows on
// their way south. Row 3 passes results straight to the north port register and row 0 passes
// feedback straight to the south port register. Feedback gets 6 - 2 * ROW balancing stages
// first, so every engine sees the same feedback round trip.
module csc_spine_row #(
  parameter int ROW = 0
) (
  input  logic               clk,

  // CPR bundles going north
  input  logic [7:0][279:0]  cpr_in,
  output logic [7:0][279:0]  cpr_out,
  output logic [1:0][279:0]  slice_in,

  // results going north
  input  logic [1:0][259:0]  slice_out,
  input  logic [7:0][259:0]  result_in,
  output logic [7:0][259:0]  result_out,

  // feedback going south
  input  logic [1:0][5:0]    slice_feedback,
  input  logic [7:0][5:0]    feedback_in,
  output logic [7:0][5:0]    feedback_out,

  // configuration going north
  input  logic [54:0]        config_in,
  output logic [54:0]        config_out,

  // last core reset stage of the row's slices
  input  logic               reset_in,
  output logic               slice_rst_n,

  // slip and lag events of the row's slices, for the counters
  output logic [1:0][1:0]    event_slip,
  output logic [1:0]         event_lag
);

  localparam int BALANCE = 6 - 2 * ROW;

  assign slice_in = cpr_in[2*ROW+1 : 2*ROW];

  // The configuration is quasi-static, and one stage a row keeps each hop within a row pitch.
  always_ff @(posedge clk) begin
    config_out <= config_in;
    slice_rst_n <= reset_in;
  end

  // The counters sit at the spine's south end, so each row registers its slices' events first.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      event_slip[side] <= slice_out[side][257:256];
      event_lag[side] <= slice_out[side][258];
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_engine

    if (e / 2 > ROW) begin : g_north_of_row
      logic [279:0] cpr_stage;

      always_ff @(posedge clk) begin
        cpr_stage <= cpr_in[e];
      end

      assign cpr_out[e] = cpr_stage;
      assign result_out[e] = '0;

      if (ROW > 0) begin : g_feedback_stage
        logic [5:0] feedback_stage;

        always_ff @(posedge clk) begin
          feedback_stage <= feedback_in[e];
        end

        assign feedback_out[e] = feedback_stage;
      end else begin : g_feedback_wire
        assign feedback_out[e] = feedback_in[e];
      end

    end else if (e / 2 < ROW) begin : g_south_of_row
      assign cpr_out[e] = '0;
      assign feedback_out[e] = '0;

      if (ROW < 3) begin : g_result_stage
        logic [259:0] result_stage;

        always_ff @(posedge clk) begin
          result_stage <= result_in[e];
        end

        assign result_out[e] = result_stage;
      end else begin : g_result_wire
        assign result_out[e] = result_in[e];
      end

    end else begin : g_own
      logic [5:0] feedback_balanced;

      assign cpr_out[e] = '0;

      if (ROW < 3) begin : g_result_stage
        logic [259:0] result_stage;

        always_ff @(posedge clk) begin
          result_stage <= slice_out[e % 2];
        end

        assign result_out[e] = result_stage;
      end else begin : g_result_wire
        assign result_out[e] = slice_out[e % 2];
      end

      // balancing
      if (BALANCE > 0) begin : g_balance
        logic [BALANCE-1:0][5:0] balance;

        always_ff @(posedge clk) begin
          balance <= {balance[BALANCE-2:0], slice_feedback[e % 2]};
        end

        assign feedback_balanced = balance[BALANCE-1];
      end else begin : g_no_balance
        assign feedback_balanced = slice_feedback[e % 2];
      end

      if (ROW > 0) begin : g_feedback_stage
        logic [5:0] feedback_stage;

        always_ff @(posedge clk) begin
          feedback_stage <= feedback_balanced;
        end

        assign feedback_out[e] = feedback_stage;
      end else begin : g_feedback_wire
        assign feedback_out[e] = feedback_balanced;
      end
    end

  end

endmodule
