// Lane state machine testbench

`timescale 1ps/1ps

module tb_control;

  int unsigned seed;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #407 clk = ~clk;

  logic       control_active;
  logic       rx_between_frames;
  logic       table_empty;
  logic [4:0] idle_terms;
  logic [1:0] lane_state;
  logic       lane_active;
  logic       lane_idle;

  due_lane_control dut (
    .clk               (clk),
    .rst               (rst),
    .control_active    (control_active),
    .rx_between_frames (rx_between_frames),
    .table_empty       (table_empty),
    .rx_idle           (idle_terms[0]),
    .match_idle        (idle_terms[1]),
    .issue_idle        (idle_terms[2]),
    .cplane_idle       (idle_terms[3]),
    .tx_idle           (idle_terms[4]),
    .lane_state        (lane_state),
    .lane_active       (lane_active),
    .lane_idle         (lane_idle)
  );

  // Reference state, stepped from the same inputs on the same edge
  logic [1:0]  model_state;
  logic        model_idle;
  int unsigned errors;
  int unsigned visits [3];
  int unsigned steps [4];

  always @(posedge clk) begin
    if (rst) begin
      model_state = 2'd0;
      model_idle  = 1'b0;
    end else begin
      if (lane_state !== model_state) begin
        $display("ERROR: state %0d, expected %0d at %0t", lane_state, model_state, $time);
        errors++;
      end
      if (lane_active !== (model_state == 2'd1)) begin
        $display("ERROR: lane_active %b in state %0d", lane_active, model_state);
        errors++;
      end
      if (lane_idle !== model_idle) begin
        $display("ERROR: lane_idle %b, expected %b at %0t", lane_idle, model_idle, $time);
        errors++;
      end
      visits[model_state]++;
      model_idle = (model_state == 2'd0) && (&idle_terms);
      case (model_state)
        2'd0: if (control_active && rx_between_frames) begin
          model_state = 2'd1;
          steps[0]++;
        end
        2'd1: if (!control_active) begin
          model_state = 2'd2;
          steps[1]++;
        end
        default: if (table_empty && rx_between_frames) begin
          model_state = 2'd0;
          steps[2]++;
        end
      endcase
    end
  end

  // Change the inputs on the falling edge
  int hold_active;

  always @(negedge clk) begin
    if (hold_active > 0) begin
      hold_active--;
    end else begin
      control_active <= ~control_active;
      hold_active    <= $urandom_range(5, 60);
    end
    rx_between_frames <= ($urandom_range(99) < 30);
    table_empty       <= ($urandom_range(99) < 40);
    idle_terms        <= ($urandom_range(99) < 50) ? 5'h1F : 5'($urandom);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_control: seed %0d", seed);
    errors            = 0;
    hold_active       = 0;
    control_active    = 1'b0;
    rx_between_frames = 1'b0;
    table_empty       = 1'b0;
    idle_terms        = '0;
    foreach (visits[i]) visits[i] = 0;
    foreach (steps[i]) steps[i] = 0;
    repeat (5) @(posedge clk);
    if (lane_active !== 1'b0 || lane_idle !== 1'b0 || lane_state !== 2'd0) begin
      $display("ERROR: outputs not cleared in reset");
      errors++;
    end
    @(negedge clk);
    rst = 1'b0;
    control_active = 1'b1;
    $display("tb_control: 5000 cycles of random requests");
    repeat (5000) @(posedge clk);

    $display("tb_control: visits %0d %0d %0d, steps %0d %0d %0d", visits[0], visits[1],
             visits[2], steps[0], steps[1], steps[2]);
    if (steps[0] < 10 || steps[1] < 10 || steps[2] < 10) begin
      $display("ERROR: a step was not taken often enough");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_control seed %0d", seed);
    end else begin
      $display("FAIL tb_control seed %0d: %0d errors", seed, errors);
      $error("tb_control failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL tb_control: time-out");
    $error("tb_control timed out");
    $finish;
  end

endmodule
