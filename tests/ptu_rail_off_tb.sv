`timescale 1ns/1ps

module ptu_rail_off_tb;

  // The sign-off bench runs its isolation test around the block; this bench only powers the RC domain
  // down in its long rail-off scenario and watches the always-on side.
  ptu_tb u_bench ();

  // Generated from the netlist and the layout's RC group: force_rc_outputs, release_rc_outputs,
  // always_on_flops, ALWAYS_ON_FLOP_NAMES, output_ports, OUTPUT_PORT_NAMES, RC_OUTPUTS
  `include "rail_off_nets.svh"

  // RAIL STATE
  bit     rail_off;
  bit     watching;
  longint core_cycle;
  longint off_cycles;
  int     translations_while_off;
  int     flops_unknown_at_off;
  int     ports_unknown_at_off;
  int     newly_unknown_flops;
  int     newly_unknown_ports;
  int     reports;
  int     commits_at_power_up;
  bit     powered_up;
  longint stop_at;
  longint off_from;
  longint off_to;

  bit [$bits(always_on_flops)-1:0] flops_known_at_off;
  bit [$bits(output_ports)-1:0]    ports_known_at_off;

  // A scan netlist shows its last chain flops on scan_out, where the bench expects the 0 of the RTL.
  // The bench is shown 0.
  initial force u_bench.scan_out = '0;

  always @(posedge u_bench.clk_core) core_cycle++;

  // POWER DOWN AND UP
  // The power manager keeps rc_isolate high for 32 cycles before the rail falls, and raises the rail
  // before it lowers rc_isolate.
  initial begin
    wait (ptu_tb_pkg::scenario_name == "rail_off_log");
    wait (u_bench.rc_isolate === 1'b1);
    repeat (33) @(posedge u_bench.clk_core);
    @(negedge u_bench.clk_core);
    flops_known_at_off = ~(always_on_flops ^ always_on_flops);
    ports_known_at_off = ~(output_ports ^ output_ports);
    flops_unknown_at_off = $bits(always_on_flops) - $countones(flops_known_at_off);
    ports_unknown_at_off = $bits(output_ports) - $countones(ports_known_at_off);
    force_rc_outputs();
    off_from = ptu_tb_pkg::cycle;
    off_to = ptu_tb_pkg::FOREVER;
    rail_off = 1;
    watching = 1;
    $display("rail off at cycle %0d: %0d RC outputs forced unknown", core_cycle, RC_OUTPUTS);
    wait (u_bench.rc_isolate === 1'b0);
    release_rc_outputs();
    off_to = ptu_tb_pkg::cycle;
    rail_off = 0;
    powered_up = 1;
    commits_at_power_up = u_bench.u_dram.count_commits;
    $display("rail on at cycle %0d", core_cycle);
  end

  // ALWAYS-ON SIDE
  always @(negedge u_bench.clk_core) begin
    if (watching) begin
      automatic bit [$bits(always_on_flops)-1:0] flops_known = ~(always_on_flops ^ always_on_flops);
      automatic bit [$bits(output_ports)-1:0] ports_known = ~(output_ports ^ output_ports);
      automatic bit [$bits(always_on_flops)-1:0] flops_lost = flops_known_at_off & ~flops_known;
      automatic bit [$bits(output_ports)-1:0] ports_lost = ports_known_at_off & ~ports_known;
      if (rail_off) off_cycles++;
      if (|flops_lost || |ports_lost) begin
        for (int index = 0; index < $bits(always_on_flops); index++)
          if (flops_lost[index]) begin
            newly_unknown_flops++;
            if (reports < 20) $display("cycle %0d: always-on flop %s unknown", core_cycle, ALWAYS_ON_FLOP_NAMES[index]);
            reports++;
          end
        for (int index = 0; index < $bits(output_ports); index++)
          if (ports_lost[index]) begin
            newly_unknown_ports++;
            if (reports < 20) $display("cycle %0d: output %s unknown", core_cycle, OUTPUT_PORT_NAMES[index]);
            reports++;
          end
        flops_known_at_off &= flops_known;
        ports_known_at_off &= ports_known;
        if (stop_at == 0) stop_at = core_cycle + 50;
      end
    end

    // Once the unknown has spread, the rest of the run shows nothing new.
    if (stop_at != 0 && core_cycle >= stop_at) $finish;
  end

  wire [3:0] ok_departures = {
    u_bench.dram_tr3_valid && u_bench.dram_tr3_ready && u_bench.dram_tr3_status == 2'd0,
    u_bench.dram_tr2_valid && u_bench.dram_tr2_ready && u_bench.dram_tr2_status == 2'd0,
    u_bench.dram_tr1_valid && u_bench.dram_tr1_ready && u_bench.dram_tr1_status == 2'd0,
    u_bench.dram_tr0_valid && u_bench.dram_tr0_ready && u_bench.dram_tr0_status == 2'd0
  };

  always @(posedge u_bench.clk_core) if (rail_off) translations_while_off += $countones(ok_departures);

  // RESULT
  // Hits as the bench classifies them, checked by its model, that left while the rail was off
  final begin
    automatic int hits = 0;
    automatic longint first_hit = ptu_tb_pkg::FOREVER;
    automatic longint last_hit = 0;
    if (off_from != 0)
      foreach (ptu_tb_pkg::requests[serial]) begin
        automatic ptu_tb_pkg::request_t request = ptu_tb_pkg::requests[serial];
        if (request.done && request.hit && request.t_depart >= off_from && request.t_depart <= off_to) begin
          if (request.t_depart < first_hit) first_hit = request.t_depart;
          if (request.t_depart > last_hit) last_hit = request.t_depart;
          hits++;
        end
      end
    $display("RAIL OFF hits %0d", hits);
    $display("RAIL OFF hit_span_cycles %0d", hits > 0 ? last_hit - first_hit + 1 : 0);
    $display("RAIL OFF cycles %0d", off_cycles);
    $display("RAIL OFF translations_ok %0d", translations_while_off);
    $display("RAIL OFF flops_unknown_before %0d", flops_unknown_at_off);
    $display("RAIL OFF ports_unknown_before %0d", ports_unknown_at_off);
    $display("RAIL OFF flops_gone_unknown %0d", newly_unknown_flops);
    $display("RAIL OFF ports_gone_unknown %0d", newly_unknown_ports);
    $display("RAIL OFF commits_after_power_up %0d",
             powered_up ? u_bench.u_dram.count_commits - commits_at_power_up : 0);
  end

endmodule
