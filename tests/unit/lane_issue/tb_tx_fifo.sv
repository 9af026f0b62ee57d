// Transmit FIFO testbench

`timescale 1ps/1ps

module tb_tx_fifo;

  // Pick the clock ratio, the MAC pace and the resets from the seed
  int unsigned seed;
  int          mode;
  int          core_half;
  int          tx_half;
  int          ready_percent;
  int          messages_target;
  bit          verbose;

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n   = 1'b0;
  logic core_rst;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = seed % 4;
    end
    verbose         = $test$plusargs("verbose");
    core_half       = 407;
    tx_half         = $urandom_range(300, 3000);
    ready_percent   = $urandom_range(20, 100);
    messages_target = 400;
    $display("tb_tx_fifo: seed %0d mode %0d core period %0d ps tx period %0d ps tready %0d%%",
             seed, mode, 2 * core_half, 2 * tx_half, ready_percent);
  end

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #($urandom_range(1, 2000));
    forever #(tx_half) tx_clk = ~tx_clk;
  end

  due_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst       (core_rst)
  );

  logic        write_valid;
  logic        write_ready;
  logic [63:0] write_data;
  logic [7:0]  write_keep;
  logic        write_last;
  logic [63:0] tx_axis_tdata;
  logic [7:0]  tx_axis_tkeep;
  logic        tx_axis_tvalid;
  logic        tx_axis_tready;
  logic        tx_axis_tlast;
  logic        tx_reset_message;
  logic        tx_idle;

  due_lane_tx_fifo dut (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .scan_mode        (1'b0),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_data       (write_data),
    .write_keep       (write_keep),
    .write_last       (write_last),
    .tx_axis_tdata    (tx_axis_tdata),
    .tx_axis_tkeep    (tx_axis_tkeep),
    .tx_axis_tvalid   (tx_axis_tvalid),
    .tx_axis_tready   (tx_axis_tready),
    .tx_axis_tlast    (tx_axis_tlast),
    .tx_reset_message (tx_reset_message),
    .tx_idle          (tx_idle)
  );

  // Write messages of five or six words, as the message builder does
  int unsigned next_id;
  int unsigned word_index;
  int unsigned length;
  bit          writing;
  bit          writer_enable;
  int unsigned written;
  int          length_of [int unsigned];

  // Pause inside messages too, some messages slower than the MAC, so that
  // nothing rests on back-to-back words
  bit pause;
  int pause_percent;

  always @(posedge core_clk) begin
    pause <= ($urandom_range(99) < pause_percent);
  end

  assign write_valid = writing && !pause;
  assign write_last  = writing && (word_index == length - 1);
  assign write_data  = {next_id, 8'(length), 16'h0, 8'(word_index)};
  assign write_keep  = !write_last ? 8'hFF : (length == 5 ? 8'h3F : 8'h03);

  always @(posedge core_clk) begin
    if (core_rst) begin
      writing    <= 1'b0;
      word_index <= 0;
      if (writing) begin
        next_id <= next_id + 1;
      end
    end else if (write_valid) begin
      if (write_ready) begin
        if (write_last) begin
          length_of[next_id] = length;
          written    <= written + 1;
          writing    <= 1'b0;
          word_index <= 0;
          next_id    <= next_id + 1;
        end else begin
          word_index <= word_index + 1;
        end
      end
    end else if (!writing && writer_enable && $urandom_range(99) < 60) begin
      pause_percent <= $urandom_range(3) == 0 ? 95 : 25;
      writing <= 1'b1;
      length  <= $urandom_range(5, 6);
    end
  end

  // Count the drops reported on the core side
  int unsigned dropped;

  always @(posedge core_clk) begin
    if (tx_reset_message) begin
      dropped <= dropped + 1;
    end
  end

  // Take words as a MAC does and check each message whole
  int unsigned delivered;
  int unsigned errors;
  bit          in_message;
  int unsigned current_id;
  int unsigned expected_index;
  longint      last_id;
  bit          held_valid;
  logic [63:0] held_data;

  bit mac_stall;

  always @(posedge tx_clk) begin
    tx_axis_tready <= !mac_stall && ($urandom_range(99) < ready_percent);
  end

  always @(negedge tx_rst_n) begin
    in_message = 1'b0;
    held_valid = 1'b0;
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n && tx_axis_tvalid) begin
      $display("ERROR: tvalid high in transmit reset at %0t", $time);
      errors++;
    end
    if (tx_rst_n) begin
      if (held_valid && (!tx_axis_tvalid || tx_axis_tdata != held_data)) begin
        $display("ERROR: offered word withdrawn or changed at %0t", $time);
        errors++;
      end
      if (in_message && !tx_axis_tvalid) begin
        $display("ERROR: gap inside message %0d at %0t", current_id, $time);
        errors++;
      end
      held_valid = tx_axis_tvalid && !tx_axis_tready;
      held_data  = tx_axis_tdata;
      if (tx_axis_tvalid && tx_axis_tready) begin
        if (verbose) $display("tb_tx_fifo: word %0d of message %0d at %0t", tx_axis_tdata[7:0],
                              tx_axis_tdata[63:32], $time);
        check_word(tx_axis_tdata, tx_axis_tkeep, tx_axis_tlast);
      end
    end
  end

  task automatic check_word(input logic [63:0] data, input logic [7:0] keep, input logic last);
    int unsigned id;
    int unsigned index;
    int unsigned words;
    id    = data[63:32];
    words = data[31:24];
    index = data[7:0];
    if (!in_message) begin
      if (index != 0) begin
        $display("ERROR: message %0d starts at word %0d at %0t", id, index, $time);
        errors++;
      end
      if (longint'(id) <= last_id) begin
        $display("ERROR: message %0d after message %0d", id, last_id);
        errors++;
      end
      if (!length_of.exists(id)) begin
        $display("ERROR: message %0d sent before it was written whole", id);
        errors++;
      end
      in_message     = 1'b1;
      current_id     = id;
      expected_index = 0;
    end
    if (id != current_id || index != expected_index) begin
      $display("ERROR: word %0d of message %0d inside message %0d word %0d at %0t",
               index, id, current_id, expected_index, $time);
      errors++;
    end
    if (last != (index == words - 1)) begin
      $display("ERROR: tlast %0b on word %0d of a %0d-word message", last, index, words);
      errors++;
    end
    if (keep != (!last ? 8'hFF : (words == 5 ? 8'h3F : 8'h03))) begin
      $display("ERROR: tkeep %02h on word %0d", keep, index);
      errors++;
    end
    expected_index++;
    if (last) begin
      in_message = 1'b0;
      last_id    = current_id;
      delivered++;
    end
  endtask

  // Apply resets at random points, each at least its minimum length
  task automatic pulse_core_reset();
    repeat ($urandom_range(0, 50)) @(posedge core_clk);
    #($urandom_range(1, 2 * core_half - 1));
    core_rst_n = 1'b0;
    mac_stall  = $urandom_range(1);
    if (verbose) $display("tb_tx_fifo: core reset at %0t", $time);
    #(2 * core_half * ($urandom_range(0, 3) == 0 ? 64 : $urandom_range(64, 300)));
    core_rst_n = 1'b1;
    if (verbose) $display("tb_tx_fifo: core reset released at %0t", $time);
    repeat ($urandom_range(0, 300)) @(posedge core_clk);
    mac_stall = 1'b0;
  endtask

  task automatic pulse_tx_reset();
    repeat ($urandom_range(0, 50)) @(posedge core_clk);
    #($urandom_range(1, 2 * tx_half - 1));
    tx_rst_n = 1'b0;
    if (verbose) $display("tb_tx_fifo: tx reset at %0t", $time);
    #(2 * tx_half * ($urandom_range(0, 3) == 0 ? 16 : $urandom_range(16, 80)));
    tx_rst_n = 1'b1;
    if (verbose) $display("tb_tx_fifo: tx reset released at %0t", $time);
  endtask

  initial begin
    written       = 0;
    dropped       = 0;
    delivered     = 0;
    errors        = 0;
    next_id       = 1;
    last_id       = 0;
    in_message    = 1'b0;
    held_valid    = 1'b0;
    writer_enable = 1'b0;
    pause_percent = 25;
    mac_stall     = 1'b0;
    #1;
    #(2 * tx_half * 20 + 2 * core_half * 70);
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    @(posedge core_clk iff tx_idle);
    writer_enable = 1'b1;
    $display("tb_tx_fifo: traffic");

    while (written < messages_target) begin
      repeat ($urandom_range(100, 600)) @(posedge core_clk);
      case (mode)
        1: pulse_tx_reset();
        2: pulse_core_reset();
        3: begin
          fork
            if ($urandom_range(1)) pulse_tx_reset();
            if ($urandom_range(1)) pulse_core_reset();
          join
        end
        default: ;
      endcase
    end

    writer_enable = 1'b0;
    @(posedge core_clk iff !writing);
    tx_axis_tready_force();
    repeat (400) @(posedge tx_clk);
    repeat (20) @(posedge core_clk);

    $display("tb_tx_fifo: written %0d delivered %0d dropped by tx reset %0d", written,
             delivered, dropped);
    if (!tx_idle) begin
      $display("ERROR: FIFO not idle after the drain");
      errors++;
    end
    if (mode <= 1 && written != delivered + dropped) begin
      $display("ERROR: written %0d is not delivered plus dropped %0d", written,
               delivered + dropped);
      errors++;
    end
    if (mode == 2 && dropped != 0) begin
      $display("ERROR: %0d drops counted without a tx reset", dropped);
      errors++;
    end
    if (mode >= 2 && written < delivered + dropped) begin
      $display("ERROR: more messages accounted than written");
      errors++;
    end
    if (delivered == 0) begin
      $display("ERROR: nothing delivered");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_tx_fifo seed %0d", seed);
    end else begin
      $display("FAIL tb_tx_fifo seed %0d: %0d errors", seed, errors);
      $error("tb_tx_fifo failed");
    end
    $finish;
  end

  task automatic tx_axis_tready_force();
    ready_percent = 100;
  endtask

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL tb_tx_fifo: time-out");
    $error("tb_tx_fifo timed out");
    $finish;
  end

endmodule
