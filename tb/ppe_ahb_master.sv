// ============================================================================
// ppe_ahb_master.sv
// AHB-Lite master and bus ready for the register map
// ============================================================================

`timescale 1ns/1ps

module ppe_ahb_master
  import ppe_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  longint      hcycle,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  ahb_transfer_t queue [$];
  ahb_result_t   results [int];
  int            next_id;
  bit            pipelined;

  bit            address_valid;
  ahb_transfer_t address_phase;
  bit            data_valid;
  ahb_transfer_t data_phase;
  longint        data_start;
  int            foreign_left;
  logic          bus_foreign;
  logic          bus_foreign_wait;

  logic          previous_hreadyout;
  logic          previous_hresp;
  bit            previous_ours;

  int            reset_lag;
  bit            reset_noise;
  int            low_edges;
  ppe_random     noise = new(seed_of("ahb master noise"));

  initial begin
    next_id            = 1;
    pipelined          = 1'b0;
    address_valid      = 1'b0;
    data_valid         = 1'b0;
    foreign_left       = 0;
    bus_foreign        = 1'b0;
    bus_foreign_wait   = 1'b0;
    previous_ours      = 1'b0;
    previous_hreadyout = 1'b1;
    previous_hresp     = 1'b0;
    reset_lag          = 1;
    reset_noise        = 1'b0;
    low_edges          = 0;
    hsel               = 1'b0;
    haddr              = '0;
    htrans             = IDLE;
    hwrite             = 1'b0;
    hsize              = 3'b010;
    hwdata             = '0;
  end

  // A foreign data phase belongs to another slave on the bus. Its wait states
  // hold the bus ready low while this slave's address phase waits. Both flags
  // change after the edge, so the slave sees no race.
  assign hready = bus_foreign ? !bus_foreign_wait : hreadyout;

  // ---------------------------------------------------------------- requests
  function automatic int post(input bit write, input bit [7:0] address, input bit [31:0] wdata = 0,
                              input bit [2:0] size = 3'b010, input bit [1:0] trans = NONSEQ);
    ahb_transfer_t transfer;
    transfer.id            = next_id++;
    transfer.select        = 1'b1;
    transfer.trans         = trans;
    transfer.write         = write;
    transfer.address       = address;
    transfer.size          = size;
    transfer.wdata         = wdata;
    transfer.foreign_waits = 0;
    queue.push_back(transfer);
    return transfer.id;
  endfunction

  function automatic int post_foreign(input int waits);
    ahb_transfer_t transfer;
    transfer.id            = next_id++;
    transfer.select        = 1'b0;
    transfer.trans         = NONSEQ;
    transfer.write         = 1'b1;
    transfer.address       = 8'h00;
    transfer.size          = 3'b010;
    transfer.wdata         = 32'hdead_beef;
    transfer.foreign_waits = waits;
    queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic collect(input int id, output ahb_result_t result);
    while (!results.exists(id))
      @(negedge hclk);
    result = results[id];
    results.delete(id);
  endtask

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                          input bit [2:0] size, output ahb_result_t result);
    int id = post(write, address, wdata, size);
    collect(id, result);
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
    ahb_result_t result;
    transfer(1'b1, address, data, 3'b010, result);
    if (result.aborted)
      bench_fail($sformatf("AHB write of %08h to %02h was cut by a fabric reset", data, address));
    if (result.error != expect_error)
      bench_fail($sformatf("AHB write of %08h to %02h answered %s", data, address, response_name(result.error)));
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    ahb_result_t result;
    transfer(1'b0, address, 32'h0, 3'b010, result);
    if (result.aborted)
      bench_fail($sformatf("AHB read of %02h was cut by a fabric reset", address));
    if (result.error != expect_error)
      bench_fail($sformatf("AHB read of %02h answered %s", address, response_name(result.error)));
    data = result.rdata;
  endtask

  task automatic read_expect(input bit [7:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    read(address, data);
    if (data !== expected)
      bench_fail($sformatf("register %s (%02h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  function automatic bit waiting_on(input bit [7:0] address);
    return data_valid && data_phase.select && data_phase.address == address && !hreadyout;
  endfunction

  // ---------------------------------------------------------------- own reset
  // The master's own reset takes effect at the reset_lag-th edge at which
  // hresetn is low. At 0 the master shares hresetn and drops its transfer
  // as soon as the pin falls. With reset_noise set, hwdata carries other
  // bits while the master is in reset, as a master that no longer drives
  // its write data.
  function automatic bit [31:0] idle_data(input bit in_reset);
    return (in_reset && reset_noise) ? noise.next() : 32'h0;
  endfunction

  always @(negedge hresetn)
    if (reset_lag == 0) begin
      hsel   = 1'b0;
      htrans = IDLE;
      haddr  = 8'h00;
      hwrite = 1'b0;
      hwdata = idle_data(1'b1);
    end

  // ---------------------------------------------------------------- bus
  always @(posedge hclk) begin
    ahb_result_t result;
    bit          in_reset;

    low_edges = hresetn ? 0 : low_edges + 1;
    in_reset  = low_edges != 0 && low_edges >= reset_lag;

    if (in_reset) begin
      foreach (queue[i]) begin
        result = '{32'h0, 1'b0, 1'b1, 0, hcycle};
        results[queue[i].id] = result;
      end
      queue.delete();
      if (address_valid)
        results[address_phase.id] = '{32'h0, 1'b0, 1'b1, 0, hcycle};
      if (data_valid)
        results[data_phase.id] = '{32'h0, 1'b0, 1'b1, data_start, hcycle};
      address_valid = 1'b0;
      data_valid    = 1'b0;
      foreign_left  = 0;
      previous_ours = 1'b0;
    end else begin
      bit ours;
      ours = data_valid && data_phase.select;

      // two-cycle ERROR response
      if (ours && hready && hresp === 1'b1 && !(previous_ours && previous_hresp === 1'b1 && previous_hreadyout === 1'b0))
        bench_fail($sformatf("hclk cycle %0d: ERROR response to %02h without its first cycle (hreadyout low, hresp high)",
                             hcycle, data_phase.address));
      if (ours && $isunknown({hready, hresp}))
        bench_fail($sformatf("hclk cycle %0d: unknown hreadyout or hresp in a data phase", hcycle));

      previous_ours      = ours;
      previous_hreadyout = hreadyout;
      previous_hresp     = hresp;

      if (hready) begin
        if (data_valid) begin
          result.rdata         = ours ? hrdata : 32'h0;
          result.error         = ours ? hresp : 1'b0;
          result.aborted       = 1'b0;
          result.address_cycle = data_start;
          result.end_cycle     = hcycle;
          if (ours && !data_phase.write && !result.error && $isunknown(hrdata))
            bench_fail($sformatf("hclk cycle %0d: read of %02h returned unknown bits %h", hcycle,
                                 data_phase.address, hrdata));
          results[data_phase.id] = result;
          data_valid = 1'b0;
        end
        if (address_valid) begin
          if (address_phase.trans[1]) begin
            data_valid   = 1'b1;
            data_phase   = address_phase;
            data_start   = hcycle;
            foreign_left = address_phase.foreign_waits;
          end else begin
            results[address_phase.id] = '{32'h0, 1'b0, 1'b0, hcycle, hcycle};
          end
          address_valid = 1'b0;
        end
      end else if (data_valid && !data_phase.select && foreign_left > 0) begin
        foreign_left--;
      end

      // An idle master may start an address phase during a wait state.
      if (!address_valid && queue.size() != 0 && (pipelined || !data_valid)) begin
        address_phase = queue.pop_front();
        address_valid = 1'b1;
      end
    end

    hsel   <= address_valid && address_phase.select;
    htrans <= address_valid ? address_phase.trans : IDLE;
    haddr  <= address_valid ? address_phase.address : 8'h00;
    hwrite <= address_valid ? address_phase.write : 1'b0;
    hsize  <= address_valid ? address_phase.size : 3'b010;
    hwdata <= (data_valid && data_phase.write) ? data_phase.wdata : idle_data(in_reset);

    bus_foreign      <= data_valid && !data_phase.select;
    bus_foreign_wait <= foreign_left != 0;
  end

endmodule
