`timescale 1ns/1ps

// Lookups that reach the partition's clock gates and isolated aligners where only one slot can hit.
module htp_gates_tb;

  import htp_pkg::*;
  import htp_tb_pkg::*;

  class htp_gates_bench extends htp_bench;

    function new(virtual htp_tb_if pins, real period);
      super.new(pins, period);
    endfunction

    // ONE SLOT ALONE
    // Way 0 holds at row r only slot s, the others deleted, and a lookup of it follows one that
    // hits another word, so its action must come from its own word.
    task slot_alone(int r, int s, key_t other, output key_t alone);
      bit [31:0] care;
      bit [31:0] value;
      key_t      keys [SLOTS];
      row_target(0, r, care, value);
      for (int i = 0; i <= s; i++) begin
        keys[i] = make_key(3, care, value);
        insert(keys[i], 64'(8'h40 + 8'(16 * s + i)), RES_INSERTED);
        expect_place(keys[i], 0, r, i);
      end
      for (int i = 0; i < s; i++)
        delete_entry(keys[i], RES_DELETED);
      alone = keys[s];
      lookup(other);
      lookup(alone);
      lookup(alone);
      lookup(other);
      settle();
    endtask

    task run_gates();
      bit [31:0] care;
      bit [31:0] value;
      bit [5:0]  koff [SLOTS];
      bit [5:0]  aoff [SLOTS];
      key_t      full [WAYS][SLOTS];
      key_t      alone [SLOTS];
      key_t      k;

      $display("test gates seed %0d period %0.3f ns", seed, period_ns);
      power_up();

      // Six slots of 4 key bytes and 1 action byte, packed from byte 2 up
      setup_format(3, 4, 1, SLOTS);
      for (int s = 0; s < SLOTS; s++) begin
        koff[s] = 6'(2 + 4 * s);
        aoff[s] = 6'(2 + 4 * SLOTS + s);
      end
      write_layout(3, SLOTS, 4, 1, koff, aoff);
      setup_all_hash(1'b1, 32'hFFFF_FFFF);

      // FULL ROW
      // Every slot of every way at row 20, then looked up slot by slot and way by way. Each key
      // has two bits of its last byte set, so that byte's every bit is set in some slot of each way.
      row_target(0, 20, care, value);
      for (int w = 0; w < WAYS; w++)
        for (int s = 0; s < SLOTS; s++) begin
          do
            k = make_key(3, care, value);
          while (!k.key[8 * 3 + (w + s) % 8] || !k.key[8 * 3 + (w + s + 3) % 8]);
          insert(k, random_action(3), RES_INSERTED);
          expect_place(k, w, 20, s);
          full[w][s] = k;
        end
      for (int s = 0; s < SLOTS; s++)
        for (int w = 0; w < WAYS; w++)
          lookup(full[w][s]);
      for (int w = 0; w < WAYS; w++)
        for (int s = SLOTS - 1; s >= 0; s--)
          lookup(full[w][s]);
      settle();

      // ONE SLOT ALONE, rows 40 and up
      for (int s = 1; s < SLOTS; s++)
        slot_alone(40 + s, s, full[0][SLOTS - 1 - s], alone[s]);
      for (int i = 0; i < 200; i++) begin
        if (rng.chance(50))
          lookup(alone[rng.range(1, SLOTS - 1)]);
        else
          lookup(full[rng.below(WAYS)][rng.below(SLOTS)]);
      end
      settle();
      sweep_pool();

      test_done = 1'b1;
      finish_run();
    endtask

  endclass

  htp_tb_if pins ();

  htp_top dut (
    .clk           (pins.clk),
    .rst_n         (pins.rst_n),
    .key_valid     (pins.key_valid),
    .key_data      (pins.key_data),
    .res_valid     (pins.res_valid),
    .res_hit       (pins.res_hit),
    .res_stash     (pins.res_stash),
    .res_index     (pins.res_index),
    .res_action    (pins.res_action),
    .hclk          (pins.hclk),
    .hresetn       (pins.hresetn),
    .ahb_hsel      (pins.ahb_hsel),
    .ahb_haddr     (pins.ahb_haddr),
    .ahb_htrans    (pins.ahb_htrans),
    .ahb_hwrite    (pins.ahb_hwrite),
    .ahb_hsize     (pins.ahb_hsize),
    .ahb_hwdata    (pins.ahb_hwdata),
    .ahb_hready    (pins.ahb_hready),
    .ahb_hreadyout (pins.ahb_hreadyout),
    .ahb_hresp     (pins.ahb_hresp),
    .ahb_hrdata    (pins.ahb_hrdata),
    .tck           (pins.tck),
    .trst_n        (pins.trst_n),
    .tap_tms       (pins.tap_tms),
    .tap_tdi       (pins.tap_tdi),
    .tap_tdo       (pins.tap_tdo),
    .test_mode     (pins.test_mode),
    .scan_en       (pins.scan_en),
    .scan_in       (pins.scan_in),
    .scan_out      (pins.scan_out)
  );

  htp_gates_bench bench;
  real      period_ns = 0.943;
  real      watchdog_us = 100.0;   // the run ends at about 8 us

  // CLOCKS
  // The three clocks are unrelated, so each starts at a phase of its own
  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    #0.2;
    forever begin
      #(high) pins.clk = 1'b1;
      #(low) pins.clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #1.25 pins.hclk = ~pins.hclk;
  end

  initial begin
    #3.1;
    forever #10 pins.tck = ~pins.tck;
  end

  // DRIVERS AND MONITORS
  // Inputs change only here, in module code, so that the design's clock-gate latches see them.
  always @(negedge pins.clk)
    if (bench != null) begin
      bench.clock_edge();
      pins.rst_n = bench.drive_rst_n;
      pins.key_valid = bench.drive_key_valid;
      pins.key_data = bench.drive_key_data;
    end

  always @(negedge pins.hclk) begin
    #0.1;
    if (bench != null) begin
      pins.hresetn = bench.drive_hresetn;
      pins.ahb_hsel = bench.drive_hsel;
      pins.ahb_haddr = bench.drive_haddr;
      pins.ahb_htrans = bench.drive_htrans;
      pins.ahb_hwrite = bench.drive_hwrite;
      pins.ahb_hsize = bench.drive_hsize;
      pins.ahb_hwdata = bench.drive_hwdata;
    end
  end

  // The class reads the AHB outputs through these copies. Read through the virtual interface, they can keep the
  // simulator's scheduling from settling, because ahb_hready loops back from ahb_hreadyout.
  always @(posedge pins.hclk or pins.ahb_hreadyout or pins.ahb_hresp or pins.ahb_hrdata)
    if (bench != null) begin
      bench.hreadyout_seen = pins.ahb_hreadyout;
      bench.hresp_seen = pins.ahb_hresp;
      bench.hrdata_seen = pins.ahb_hrdata;
    end

  always @(negedge pins.tck) begin
    #0.1;
    if (bench != null) begin
      pins.trst_n = bench.drive_trst_n;
      pins.tap_tms = bench.drive_tms;
      pins.tap_tdi = bench.drive_tdi;
    end
  end

  always @(posedge pins.hclk)
    if (bench != null)
      bench.ahb_edge();

  always @(posedge pins.tck)
    if (bench != null)
      bench.tap_edge();

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    bench = new(pins, period_ns);
    bench.run_gates();
  end

  initial begin
    #(watchdog_us * 1000.0);
    if (bench != null) begin
      bench.fail("watchdog");
      bench.finish_run();
    end
    $display("BENCH FAIL");
    $finish;
  end

endmodule
