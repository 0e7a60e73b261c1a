{
 "top": "emt_slice",
 "files": [
  "rtl/common/emt_clock_gate.sv",
  "rtl/common/emt_reset_sync.sv",
  "rtl/common/emt_sync.sv",
  "rtl/mem/emt_cmd_ram.sv",
  "rtl/mem/emt_park_ram.sv",
  "rtl/mem/emt_table_ram.sv",
  "rtl/way/emt_way.sv",
  "rtl/way/emt_way_check_bits.sv",
  "rtl/way/emt_way_correct.sv",
  "rtl/way/emt_way_encoder.sv",
  "rtl/way/emt_way_fence_map.sv",
  "rtl/way/emt_way_hash.sv",
  "rtl/way/emt_way_hit_map.sv",
  "rtl/way/emt_way_select.sv",
  "rtl/way/emt_way_syndrome.sv",
  "rtl/way/emt_way_write.sv",
  "rtl/slice/emt_cmd_fifo.sv",
  "rtl/slice/emt_core_regs.sv",
  "rtl/slice/emt_hold_timer.sv",
  "rtl/slice/emt_irq_sync.sv",
  "rtl/slice/emt_key_stage.sv",
  "rtl/slice/emt_merge.sv",
  "rtl/slice/emt_overflow_bank.sv",
  "rtl/slice/emt_park_queue.sv",
  "rtl/slice/emt_read_return.sv",
  "rtl/slice/emt_reg_front.sv",
  "rtl/slice/emt_reg_port.sv",
  "rtl/slice/emt_repair.sv",
  "rtl/slice/emt_sequencer.sv",
  "rtl/slice/emt_slice.sv",
  "rtl/slice/emt_sweeper.sv",
  "rtl/slice/emt_table_init.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.769,
   "target_ns": 0.769
  },
  {
   "port": "reg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "emt_tb",
  "files": [
   "tb/emt_model.sv",
   "tb/emt_if.sv",
   "tb/emt_env.sv",
   "tb/emt_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=fence",
   "+test=repair +then=repair_hits,repair_twice,bank_delete",
   "+test=park +then=pass_order",
   "+test=aging",
   "+test=fifo +then=held_commands",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=mixed",
   "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/emt_model.sv",
 "macros": [
  "emt_way",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slice/config.mk",
  "sdc": [
   "constraints/emt_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookup_mpps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}