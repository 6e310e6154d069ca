`timescale 1ns/1ps

module lre_tb_dram (
  input  logic         clk,
  input  logic         dram_aresetn,
  input  logic         rst_n,
  input  logic         bist_drain,      // a memory test has been started from the TAP

  input  logic         dram_awvalid,
  output logic         dram_awready,
  input  logic [3:0]   dram_awid,
  input  logic [47:0]  dram_awaddr,
  input  logic [7:0]   dram_awlen,
  input  logic [2:0]   dram_awsize,
  input  logic [1:0]   dram_awburst,
  input  logic         dram_wvalid,
  output logic         dram_wready,
  input  logic [255:0] dram_wdata,
  input  logic [31:0]  dram_wstrb,
  input  logic         dram_wlast,
  output logic         dram_bvalid,
  input  logic         dram_bready,
  output logic [3:0]   dram_bid,
  output logic [1:0]   dram_bresp,
  input  logic         dram_arvalid,
  output logic         dram_arready,
  input  logic [3:0]   dram_arid,
  input  logic [47:0]  dram_araddr,
  input  logic [7:0]   dram_arlen,
  input  logic [2:0]   dram_arsize,
  input  logic [1:0]   dram_arburst,
  output logic         dram_rvalid,
  input  logic         dram_rready,
  output logic [3:0]   dram_rid,
  output logic [255:0] dram_rdata,
  output logic [1:0]   dram_rresp,
  output logic         dram_rlast
);

  import lre_model_pkg::*;
  import lre_tb_pkg::*;

  typedef struct {
    bit [47:0]   addr;
    bit [31:0]   page;
    int unsigned offset;     // in the page
    int unsigned length;     // beats
    int unsigned done;       // beats moved
    bit [3:0]    id;
    longint unsigned due;    // first cycle it may be answered
    bit          error;      // answer with SLVERR
  } burst_t;

  typedef struct {
    bit [3:0]    id;
    bit [31:0]   page;
    bit          lsn_beat;
    longint unsigned due;
    bit          error;
  } response_t;

  // SETTINGS
  bit stalls = 1'b0;                    // random ready, valid gaps, reordering between IDs
  int unsigned ready_percent = 70;
  int unsigned gap_percent = 20;
  int unsigned latency_min = 12;
  int unsigned latency_max = 40;
  int unsigned error_percent = 0;       // non-OKAY responses
  bit [47:0] page_base = 48'd0;

  // STORE AND QUEUES
  logic [255:0] store [bit [39:0]];     // written beats by {page, beat}
  burst_t writes [$];                   // addresses taken, data still due
  burst_t reads [$];
  response_t responses [$];
  logic [255:0] wbeats [$];             // data taken ahead of its address
  logic [31:0]  wstrobes [$];
  bit           wlasts [$];
  longint unsigned wcycles [$];
  int read_pick = -1;
  int response_pick = -1;
  logic [255:0] read_beat;

  // per lane page transfers
  bit          read_busy [4];
  bit [31:0]   read_page [4];
  int unsigned read_bursts [4];
  longint unsigned read_start [4];
  bit          back_busy [4];
  bit [31:0]   back_page [4];
  int unsigned back_bursts [4];
  int unsigned back_responses [4];
  longint unsigned back_start [4];
  bit          ar_pair_due = 1'b0;      // the second read burst of a page is next on AR
  bit [31:0]   ar_pair_page;
  bit          aw_pair_due = 1'b0;
  bit [31:0]   aw_pair_page;

  // counts since the last core reset
  int unsigned page_reads = 0;
  int unsigned page_writes = 0;
  int unsigned read_starts = 0;
  int unsigned back_starts = 0;
  int unsigned backs_done = 0;
  int unsigned errors_sent = 0;
  int unsigned longest_transfer = 0;    // cycles, first data beat to last

  // previous sample, for the stability checks
  bit          aw_wait = 1'b0;
  bit [3:0]    aw_id_held;
  bit [47:0]   aw_addr_held;
  bit [7:0]    aw_len_held;
  bit          w_wait = 1'b0;
  logic [255:0] w_data_held;
  bit [31:0]   w_strb_held;
  bit          w_last_held;
  bit          ar_wait = 1'b0;
  bit [3:0]    ar_id_held;
  bit [47:0]   ar_addr_held;
  bit [7:0]    ar_len_held;
  int unsigned drain_age = 0;           // cycles since a drain was requested
  int unsigned power_age = 0;           // cycles since dram_aresetn fell
  int unsigned alive_age = 0;           // cycles since dram_aresetn rose

  initial begin
    dram_awready = 1'b0;
    dram_wready = 1'b0;
    dram_bvalid = 1'b0;
    dram_bid = '0;
    dram_bresp = '0;
    dram_arready = 1'b0;
    dram_rvalid = 1'b0;
    dram_rid = '0;
    dram_rdata = '0;
    dram_rresp = '0;
    dram_rlast = 1'b0;
    read_beat = '0;
    aw_id_held = '0;
    aw_addr_held = '0;
    aw_len_held = '0;
    w_data_held = '0;
    w_strb_held = '0;
    w_last_held = 1'b0;
    ar_id_held = '0;
    ar_addr_held = '0;
    ar_len_held = '0;
    ar_pair_page = '0;
    aw_pair_page = '0;
    clear_lanes();
  end

  // QUERIES FOR THE TEST
  function automatic logic [255:0] beat(bit [31:0] page, int unsigned index);
    bit [39:0] key;
    key = {page, 8'(index)};
    if (store.exists(key))
      return store[key];
    return model.initial_beat(page, index);
  endfunction

  function automatic bit idle();
    return writes.size() == 0 && reads.size() == 0 && responses.size() == 0 && wbeats.size() == 0;
  endfunction

  // a write burst has moved at least some of its beats but not all
  function automatic bit writing(int unsigned least);
    foreach (writes[i])
      if (writes[i].done >= least && writes[i].done < writes[i].length)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reading(int unsigned least);
    foreach (reads[i])
      if (reads[i].done >= least && reads[i].done < reads[i].length)
        return 1'b1;
    return 1'b0;
  endfunction

  // Back to the power-on images.
  function automatic void restore();
    store.delete();
  endfunction

  function automatic void clear_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      read_busy[lane] = 1'b0;
      read_page[lane] = '0;
      read_bursts[lane] = 0;
      read_start[lane] = 0;
      back_busy[lane] = 1'b0;
      back_page[lane] = '0;
      back_bursts[lane] = 0;
      back_responses[lane] = 0;
      back_start[lane] = 0;
    end
    ar_pair_due = 1'b0;
    aw_pair_due = 1'b0;
  endfunction

  // Called when the core leaves reset: transfers cut short by the drain are forgotten.
  function automatic void new_epoch();
    clear_lanes();
    page_reads = 0;
    page_writes = 0;
    read_starts = 0;
    back_starts = 0;
    backs_done = 0;
    errors_sent = 0;
  endfunction

  function automatic void clear_all();
    writes.delete();
    reads.delete();
    responses.delete();
    wbeats.delete();
    wstrobes.delete();
    wlasts.delete();
    wcycles.delete();
    read_pick = -1;
    response_pick = -1;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    ar_wait = 1'b0;
    clear_lanes();
  endfunction

  // ADDRESS CHECKS
  function automatic bit decode(string channel, bit [3:0] id, bit [47:0] addr, bit [7:0] len, bit [2:0] size,
                                bit [1:0] burst, output bit [31:0] page, output int unsigned offset);
    bit [47:0] relative;
    page = '0;
    offset = 0;
    if (size != 3'd5 || burst != 2'd1) begin
      fail(channel, $sformatf("size %0d burst %0d at %h, expected INCR of 32-byte beats", size, burst, addr));
      return 1'b0;
    end
    if (addr[4:0] != 0)
      fail(channel, $sformatf("address %h not beat aligned", addr));
    if (int'(addr[11:0]) + (int'(len) + 1) * 32 > 4096)
      fail(channel, $sformatf("burst at %h of %0d beats crosses a 4 KB boundary", addr, int'(len) + 1));
    relative = addr - page_base;        // modulo 2^48
    if (relative[47:45] != 0) begin
      fail(channel, $sformatf("address %h beyond every page", addr));
      return 1'b0;
    end
    page = relative[44:13];
    offset = int'(relative[12:0]);
    if (!model.known_page.exists(page)) begin
      fail(channel, $sformatf("address %h is page %h, which no record names", addr, page));
      return 1'b0;
    end
    if (id != {2'b00, page[1:0]})
      fail(channel, $sformatf("ID %0d for page %h of lane %0d", id, page, page[1:0]));
    return 1'b1;
  endfunction

  function automatic void take_ar();
    burst_t burst;
    bit [31:0] page;
    int unsigned offset;
    int unsigned lane;
    bit ok;
    ok = decode("AR", dram_arid, dram_araddr, dram_arlen, dram_arsize, dram_arburst, page, offset);
    if (!ok)
      return;
    lane = page[1:0];
    if (dram_arlen != 8'd127 || (offset != 0 && offset != 4096))
      fail("AR", $sformatf("read of %0d beats at page offset %0d, expected a page half", int'(dram_arlen) + 1, offset));

    // page reads
    if (ar_pair_due && !(offset == 4096 && page == ar_pair_page))
      fail("AR", $sformatf("page %h: second read burst not issued right after the first", ar_pair_page));
    ar_pair_due = 1'b0;
    if (offset == 0) begin
      if (read_busy[lane])
        fail("AR", $sformatf("lane %0d reads page %h while its read of page %h is in flight", lane, page, read_page[lane]));
      if (back_busy[lane] && back_page[lane] == page)
        fail("AR", $sformatf("page %h read while its write-back is outstanding", page));
      read_busy[lane] = 1'b1;
      read_page[lane] = page;
      read_bursts[lane] = 1;
      read_starts++;
      ar_pair_due = 1'b1;
      ar_pair_page = page;
    end else if (offset == 4096) begin
      if (!read_busy[lane] || read_page[lane] != page || read_bursts[lane] != 1)
        fail("AR", $sformatf("second half of page %h read without its first", page));
      read_bursts[lane] = 2;
    end

    burst.addr = dram_araddr;
    burst.page = page;
    burst.offset = offset;
    burst.length = int'(dram_arlen) + 1;
    burst.done = 0;
    burst.id = dram_arid;
    burst.due = cycle + (stalls ? rng.range(latency_min, latency_max) : latency_min);
    burst.error = 1'b0;
    reads.push_back(burst);
  endfunction

  function automatic void take_aw();
    burst_t burst;
    bit [31:0] page;
    int unsigned offset;
    int unsigned lane;
    bit ok;
    ok = decode("AW", dram_awid, dram_awaddr, dram_awlen, dram_awsize, dram_awburst, page, offset);
    if (!ok)
      return;
    lane = page[1:0];

    if (aw_pair_due && !(offset == 4096 && dram_awlen == 8'd127 && page == aw_pair_page))
      fail("AW", $sformatf("page %h: second write burst not issued right after the first", aw_pair_page));
    aw_pair_due = 1'b0;
    if (dram_awlen == 8'd127 && offset == 0) begin
      if (back_busy[lane])
        fail("AW", $sformatf("lane %0d writes page %h back while page %h is still in write-back", lane, page, back_page[lane]));
      if (read_busy[lane] && read_page[lane] == page)
        fail("AW", $sformatf("page %h written back while it is being read", page));
      back_busy[lane] = 1'b1;
      back_page[lane] = page;
      back_bursts[lane] = 1;
      back_responses[lane] = 0;
      back_starts++;
      aw_pair_due = 1'b1;
      aw_pair_page = page;
    end else if (dram_awlen == 8'd127 && offset == 4096) begin
      if (!back_busy[lane] || back_page[lane] != page || back_bursts[lane] != 1)
        fail("AW", $sformatf("second half of page %h written without its first", page));
      back_bursts[lane] = 2;
    end else if (dram_awlen == 8'd0 && offset == 0) begin
      if (!back_busy[lane] || back_page[lane] != page || back_bursts[lane] != 2 || back_responses[lane] != 2)
        fail("AW", $sformatf("LSN beat of page %h before both data responses (bursts %0d, responses %0d)",
                             page, back_bursts[lane], back_responses[lane]));
    end else
      fail("AW", $sformatf("write of %0d beats at page offset %0d", int'(dram_awlen) + 1, offset));

    burst.addr = dram_awaddr;
    burst.page = page;
    burst.offset = offset;
    burst.length = int'(dram_awlen) + 1;
    burst.done = 0;
    burst.id = dram_awid;
    burst.due = 0;
    burst.error = 1'b0;
    writes.push_back(burst);
  endfunction

  // Match data beats with their addresses in order.
  function automatic void match_writes();
    while (writes.size() > 0 && wbeats.size() > 0) begin
      logic [255:0] data;
      logic [31:0] strobe;
      bit last;
      longint unsigned when;
      bit [39:0] key;
      logic [255:0] old;
      int unsigned index;
      int unsigned lane;
      bit draining;
      bit [31:0] full;
      response_t response;

      data = wbeats.pop_front();
      strobe = wstrobes.pop_front();
      last = wlasts.pop_front();
      when = wcycles.pop_front();
      index = (writes[0].offset / BEAT_BYTES) + writes[0].done;
      lane = writes[0].page[1:0];
      draining = drain_age > 0;

      if (last != (writes[0].done + 1 == writes[0].length))
        fail("W", $sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, writes[0].done, writes[0].length));

      // strobes
      if (writes[0].length == 1)
        full = 32'h0000_00FF;
      else if (index == 0)
        full = 32'hFFFF_FF00;
      else
        full = 32'hFFFF_FFFF;
      if (strobe != full && !(draining && strobe == 0))
        fail("W", $sformatf("page %h beat %0d strobes %h, expected %h", writes[0].page, index, strobe, full));

      // page LSN never goes back
      key = {writes[0].page, 8'(index)};
      old = beat(writes[0].page, index);
      if (writes[0].length == 1 && strobe[7:0] == 8'hFF && data[63:0] < old[63:0])
        fail("W", $sformatf("page %h LSN written back from %0d to %0d", writes[0].page, old[63:0], data[63:0]));
      for (int k = 0; k < 32; k++)
        if (strobe[k])
          old[8*k +: 8] = data[8*k +: 8];
      store[key] = old;

      // page transfer time
      if (writes[0].length == 128 && writes[0].offset == 0 && writes[0].done == 0)
        back_start[lane] = when;
      if (writes[0].length == 128 && writes[0].offset == 4096 && last) begin
        if (int'(when - back_start[lane]) + 1 > longest_transfer)
          longest_transfer = int'(when - back_start[lane]) + 1;
        page_writes++;
      end

      writes[0].done++;
      if (writes[0].done == writes[0].length) begin
        response.id = writes[0].id;
        response.page = writes[0].page;
        response.lsn_beat = writes[0].length == 1;
        response.due = cycle + (stalls ? rng.range(latency_min, latency_max) : latency_min);
        response.error = error_percent > 0 && rng.chance(error_percent);
        responses.push_back(response);
        void'(writes.pop_front());
      end
    end
  endfunction

  function automatic void take_b(response_t response);
    int unsigned lane;
    lane = response.page[1:0];
    if (response.error)
      errors_sent++;
    if (!back_busy[lane] || back_page[lane] != response.page)
      return;
    if (response.lsn_beat) begin
      back_busy[lane] = 1'b0;
      backs_done++;
    end
    else
      back_responses[lane]++;
  endfunction

  function automatic void take_r();
    int unsigned lane;
    lane = reads[read_pick].page[1:0];
    if (reads[read_pick].offset == 0 && reads[read_pick].done == 0)
      read_start[lane] = cycle;
    reads[read_pick].done++;
    if (dram_rresp != 2'd0)
      errors_sent++;
    if (reads[read_pick].done < reads[read_pick].length)
      return;
    if (reads[read_pick].offset == 4096 && read_busy[lane] && read_page[lane] == reads[read_pick].page) begin
      if (int'(cycle - read_start[lane]) + 1 > longest_transfer)
        longest_transfer = int'(cycle - read_start[lane]) + 1;
      read_busy[lane] = 1'b0;
      page_reads++;
      model.page_fetched(reads[read_pick].page);
    end
    reads.delete(read_pick);
  endfunction

  // PICKING ANSWERS
  // In order without stalls; with stalls any due burst that is the oldest of its ID.
  function automatic int pick_read();
    int choices [$];
    bit [3:0] seen [$];
    foreach (reads[i]) begin
      bit older;
      older = 1'b0;
      foreach (seen[k])
        if (seen[k] == reads[i].id) older = 1'b1;
      seen.push_back(reads[i].id);
      if (older || reads[i].due > cycle)
        continue;
      if (!stalls)
        return i == 0 ? 0 : -1;
      choices.push_back(i);
    end
    if (choices.size() == 0)
      return -1;
    return choices[rng.range(0, choices.size() - 1)];
  endfunction

  function automatic int pick_response();
    int choices [$];
    bit [3:0] seen [$];
    foreach (responses[i]) begin
      bit older;
      older = 1'b0;
      foreach (seen[k])
        if (seen[k] == responses[i].id) older = 1'b1;
      seen.push_back(responses[i].id);
      if (older || responses[i].due > cycle)
        continue;
      if (!stalls)
        return i == 0 ? 0 : -1;
      choices.push_back(i);
    end
    if (choices.size() == 0)
      return -1;
    return choices[rng.range(0, choices.size() - 1)];
  endfunction

  // DRIVE AND SAMPLE
  bit aw_go = 1'b0;
  bit w_go = 1'b0;
  bit ar_go = 1'b0;
  bit r_go = 1'b0;
  bit b_go = 1'b0;

  always @(posedge clk) begin
    #(period_ns * 0.25);

    // finish what the last edge took
    if (r_go) begin
      take_r();
      read_pick = -1;
      dram_rvalid = 1'b0;
      r_go = 1'b0;
    end
    if (b_go) begin
      take_b(responses[response_pick]);
      responses.delete(response_pick);
      response_pick = -1;
      dram_bvalid = 1'b0;
      b_go = 1'b0;
    end

    if (!dram_aresetn) begin
      clear_all();
      dram_awready = 1'b0;
      dram_wready = 1'b0;
      dram_arready = 1'b0;
      dram_rvalid = 1'b0;
      dram_bvalid = 1'b0;
    end else begin
      dram_awready = !stalls || rng.chance(ready_percent);
      dram_wready = !stalls || rng.chance(ready_percent);
      dram_arready = !stalls || rng.chance(ready_percent);

      if (read_pick < 0 && !(stalls && rng.chance(gap_percent))) begin
        read_pick = pick_read();
        if (read_pick >= 0) begin
          burst_t burst;
          burst = reads[read_pick];
          read_beat = beat(burst.page, burst.offset / BEAT_BYTES + burst.done);
          dram_rvalid = 1'b1;
          dram_rid = burst.id;
          dram_rdata = read_beat;
          dram_rlast = burst.done + 1 == burst.length;
          dram_rresp = (dram_rlast && error_percent > 0 && rng.chance(error_percent)) ? 2'd2 : 2'd0;
        end
      end

      if (response_pick < 0 && !(stalls && rng.chance(gap_percent))) begin
        response_pick = pick_response();
        if (response_pick >= 0) begin
          dram_bvalid = 1'b1;
          dram_bid = responses[response_pick].id;
          dram_bresp = responses[response_pick].error ? 2'd2 : 2'd0;
        end
      end
    end

    #(period_ns * 0.5);
    if (!dram_aresetn) begin
      power_age++;
      alive_age = 0;
      if (power_age > 2 && (dram_awvalid || dram_wvalid || dram_arvalid))
        fail("reset", $sformatf("AXI valid high %0d cycles into dram_aresetn (aw %0d w %0d ar %0d)",
                                power_age, dram_awvalid, dram_wvalid, dram_arvalid));
    end else begin
      power_age = 0;
      alive_age++;
    end
    drain_age = (!rst_n || bist_drain) ? drain_age + 1 : 0;

    if (dram_aresetn && alive_age > 2) begin
      // stable until ready
      if (aw_wait && (!dram_awvalid || dram_awid != aw_id_held || dram_awaddr != aw_addr_held || dram_awlen != aw_len_held))
        fail("AW", "address dropped or changed before AWREADY");
      if (w_wait && (!dram_wvalid || dram_wdata != w_data_held || dram_wstrb != w_strb_held || dram_wlast != w_last_held))
        fail("W", "data dropped or changed before WREADY");
      if (ar_wait && (!dram_arvalid || dram_arid != ar_id_held || dram_araddr != ar_addr_held || dram_arlen != ar_len_held))
        fail("AR", "address dropped or changed before ARREADY");

      // nothing new once a drain is under way (two cycles of synchronizer and two of margin)
      if (drain_age > 4 && dram_awvalid && !aw_wait)
        fail("AW", $sformatf("new write burst at %h %0d cycles into a drain", dram_awaddr, drain_age));
      if (drain_age > 4 && dram_arvalid && !ar_wait)
        fail("AR", $sformatf("new read burst at %h %0d cycles into a drain", dram_araddr, drain_age));

      if (alive_age > 4 && !(dram_rready && dram_bready))
        fail("R", $sformatf("RREADY %0d BREADY %0d with dram_aresetn released", dram_rready, dram_bready));

      aw_go = dram_awvalid && dram_awready;
      w_go = dram_wvalid && dram_wready;
      ar_go = dram_arvalid && dram_arready;
      r_go = dram_rvalid && dram_rready;
      b_go = dram_bvalid && dram_bready;

      if (aw_go)
        take_aw();
      if (w_go) begin
        wbeats.push_back(dram_wdata);
        wstrobes.push_back(dram_wstrb);
        wlasts.push_back(dram_wlast);
        wcycles.push_back(cycle);
      end
      match_writes();
      if (ar_go)
        take_ar();

      aw_wait = dram_awvalid && !aw_go;
      aw_id_held = dram_awid;
      aw_addr_held = dram_awaddr;
      aw_len_held = dram_awlen;
      w_wait = dram_wvalid && !w_go;
      w_data_held = dram_wdata;
      w_strb_held = dram_wstrb;
      w_last_held = dram_wlast;
      ar_wait = dram_arvalid && !ar_go;
      ar_id_held = dram_arid;
      ar_addr_held = dram_araddr;
      ar_len_held = dram_arlen;
    end else begin
      aw_go = 1'b0;
      w_go = 1'b0;
      ar_go = 1'b0;
      r_go = 1'b0;
      b_go = 1'b0;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      ar_wait = 1'b0;
    end
  end

endmodule
