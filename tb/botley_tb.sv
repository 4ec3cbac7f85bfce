// Botley top-level testbench

`timescale 1ns / 1ps

module botley_tb;
  import botley_cases_pkg::*;

  logic FCLK;
  logic [31:0] FB_DATA;
  logic FB_VALID;
  logic [23:0] FB_ADDR;
  logic FB_TRIG;
  logic RST_N;
  logic SCK;
  logic SPI_CS_N;
  logic SPI_MOSI;
  logic TEST_MODE;
  logic SCAN_EN;
  botley_cases bench;
  wire spi_miso;
  wire freeze;
  wire irq;
  wire armed;
  wire triggered;

  botley dut (
    .FCLK(FCLK),
    .FB_DATA(FB_DATA),
    .FB_VALID(FB_VALID),
    .FB_ADDR(FB_ADDR),
    .FB_TRIG(FB_TRIG),
    .RST_N(RST_N),
    .SCK(SCK),
    .SPI_CS_N(SPI_CS_N),
    .SPI_MOSI(SPI_MOSI),
    .SPI_MISO(spi_miso),
    .FREEZE(freeze),
    .IRQ(irq),
    .ARMED(armed),
    .TRIGGERED(triggered),
    .TEST_MODE(TEST_MODE),
    .SCAN_EN(SCAN_EN)
  );

  // The bench drives class members and the pins follow them here. Verilator takes a net written only
  // through a virtual interface for a constant, so the pins are plain module variables.
  initial begin
    wait (bench != null);
    forever begin
      FCLK = bench.FCLK;
      FB_DATA = bench.FB_DATA;
      FB_VALID = bench.FB_VALID;
      FB_ADDR = bench.FB_ADDR;
      FB_TRIG = bench.FB_TRIG;
      RST_N = bench.RST_N;
      SCK = bench.SCK;
      SPI_CS_N = bench.SPI_CS_N;
      SPI_MOSI = bench.SPI_MOSI;
      TEST_MODE = bench.TEST_MODE;
      SCAN_EN = bench.SCAN_EN;
      @(bench.pins_changed);
    end
  end

  always @(spi_miso, freeze, irq, armed, triggered) begin
    if (bench != null) copy_outputs();
  end

  function automatic void copy_outputs();
    bench.out_miso = spi_miso;
    bench.out_freeze = freeze;
    bench.out_irq = irq;
    bench.out_armed = armed;
    bench.out_triggered = triggered;
  endfunction

  initial begin
    bench = new;
    bench.setup();
    copy_outputs();
    fork
      bench.clock_loop();
    join_none
    bench.main();
  end

  // watchdog
  initial begin
    real limit_ns;
    real given;
    limit_ns = 40.0e6;
    if ($value$plusargs("timeout_ns=%f", given)) limit_ns = given;
    #(limit_ns);
    $display("BENCH FAIL watchdog: stopped in case '%s' after %0.0f ns", bench.case_name, limit_ns);
    $fatal(1, "watchdog");
  end

endmodule
