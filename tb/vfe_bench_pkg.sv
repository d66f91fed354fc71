package vfe_bench_pkg;
  import vfe_model_pkg::*;

  typedef struct packed {
    logic         lite_clk;
    logic         pt_tready;
    logic [127:0] vox_tdata;
    logic [1:0]   vox_tuser;
    logic         vox_tlast;
    logic         vox_tvalid;
    logic         csr_awready;
    logic         csr_wready;
    logic [1:0]   csr_bresp;
    logic         csr_bvalid;
    logic         csr_arready;
    logic [31:0]  csr_rdata;
    logic [1:0]   csr_rresp;
    logic         csr_rvalid;
    logic [287:0] isp_out;
  } observed_t;

  typedef struct packed {
    logic         rst_n;
    logic         lite_rst_n;
    logic [63:0]  pt_tdata;
    logic [0:0]   pt_tuser;
    logic         pt_tlast;
    logic         pt_tvalid;
    logic [11:0]  csr_awaddr;
    logic         csr_awvalid;
    logic [31:0]  csr_wdata;
    logic [3:0]   csr_wstrb;
    logic         csr_wvalid;
    logic         csr_bready;
    logic [11:0]  csr_araddr;
    logic         csr_arvalid;
    logic         csr_rready;
    logic         vox_tready;
    logic [287:0] isp_in;
    logic [16:0]  scan_in;
  } drive_t;

  class vfe_bench;
    localparam int SLOT_CYCLES = 80;
    localparam int POINT_LATENCY = 106;
    localparam int CLEAR_CYCLES = 256;
    localparam int CLEAR_SLACK = 24;
    localparam int IDLE_SETTLE = 8;
    localparam int ENABLE_SETTLE = 6;
    localparam int IDLE_ACCEPT_LIMIT = 32;

    // feature writes of a point come after its max-pool read at cycle 40
    localparam int FIRST_WRITE_OFFSET = 41;
    localparam int WRITE_WINDOW = 200;
    localparam int COUNTER_SETTLE = 130;

    // a full tile drains in about 1,700 cycles, and 10% is allowed on top
    localparam int DRAIN_LIMIT = 1870;

    localparam logic [15:0] STANDARD_PITCH_XY = 16'h1000;
    localparam logic [15:0] STANDARD_PITCH_Z = 16'h2000;
    localparam logic [4:0] STANDARD_SHIFT = 5'd12;
    localparam logic [47:0] STANDARD_ORIGIN = {16'hFF80, 16'hE000, 16'hE000};

    // the pins as seen after the rising edge, and as driven for the next one
    observed_t seen;
    drive_t drive;
    event tick_event;
    longint cycle = 0;

    // errors

    int errors = 0;
    int max_errors = 1;
    string test_name = "workload";

    function void finish_failed();
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", test_name, errors);
      $finish;
    endfunction

    function void fail(string message);
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
      if (errors >= max_errors) begin
        finish_failed();
      end
    endfunction

    // random numbers: one stream for stimulus, one for per-cycle noise

    longint unsigned stimulus_state = 64'h243f6a8885a308d3;
    longint unsigned noise_state = 64'h13198a2e03707344;

    function longint unsigned mix(longint unsigned state);
      longint unsigned mixed;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
      return mixed ^ (mixed >> 31);
    endfunction

    function longint unsigned random64();
      stimulus_state += 64'h9e3779b97f4a7c15;
      return mix(stimulus_state);
    endfunction

    function longint unsigned noise64();
      noise_state += 64'h9e3779b97f4a7c15;
      return mix(noise_state);
    endfunction

    function int random_range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(random64() % span);
    endfunction

    function bit random_chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function bit noise_chance(int percent);
      return (noise64() % 100) < percent;
    endfunction

    // bench view of the core

    typedef enum int {
      CORE_RESET,
      CORE_CLEAR,
      CORE_IDLE,
      CORE_TILE,
      CORE_DRAIN
    } core_state_t;

    vfe_model model;
    core_state_t core_state = CORE_RESET;
    longint state_edge = 1;
    longint reset_edge = 1;
    longint release_edge = 0;
    longint idle_solid_edge = 0;
    longint idle_accept_edge = -1;
    longint header_edge = 0;
    longint tile_last_edge = 0;
    bit tile_last_written = 1'b0;
    longint last_accept_edge = -1000;
    longint previous_point_edge = -1;
    int tile_points = 0;
    int beats_compared = 0;
    int reads_judged = 0;
    int total_range_drops = 0;
    int total_probe_drops = 0;
    int total_voxel_drops = 0;
    int total_discards = 0;
    int tiles_opened = 0;
    int beats_lost = 0;
    bit core_reset_request = 1'b1;
    bit lite_reset_request = 1'b1;
    bit lite_reset_sampled = 1'b1;
    longint enable_edge = 0;

    // point stream driver
    typedef struct {
      logic [63:0] data;
      logic        user;
      logic        last;
      int          gap;
    } stream_beat_t;

    stream_beat_t point_queue[$];
    bit pt_loaded = 1'b0;
    int pt_gap = 0;
    int point_user_percent = 0;

    // voxel stream sink
    vox_beat_t expected_beats[$];
    int vox_ready_percent = 100;
    bit vox_waiting = 1'b0;
    vox_beat_t vox_held = '0;
    int drain_beats = 0;
    longint drain_cycles = -1;

    // point latency
    typedef struct {
      longint accept_edge;
      bit     written;
      longint last_write;
    } point_record_t;

    point_record_t point_records[$];
    longint unsigned writes_seen = 0;
    bit ignore_writes = 1'b1;
    longint ignore_writes_until = 0;
    longint latency_min = -1;
    longint latency_max = -1;
    int latency_count = 0;

    // accept spacing within a tile
    bit measure_intervals = 1'b0;
    longint interval_min = -1;
    longint interval_max = -1;
    longint interval_sum = 0;
    int interval_count = 0;

    // crossing bus
    logic [287:0] isp_history[8];
    bit crossing_match[5];
    int crossing_checks = 0;

    // per-cycle view used by the control-register checks
    int status_now = -1;
    bit counters_now = 1'b0;
    bit surely_idle_now = 1'b0;
    bit surely_busy_now = 1'b0;
    int idle_wait = 0;

    // control-register master: accesses complete in order, and the next address may be offered
    // while a response is stalled
    typedef struct {
      int          id;
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0]  strobes;
      int          address_delay;
      int          data_delay;
      bit          address_done;
      bit          data_done;
      longint      taken_edge;
      longint      start;
      bit          presented;
      bit          abandoned;
      logic [31:0] read_data;
      logic [1:0]  resp;
      logic [31:0] expected;
      int          status;
      bit          counters_ok;
      bit          all_idle;
      bit          all_busy;
      bit          checked;
    } access_t;

    access_t write_jobs[$];
    access_t read_jobs[$];
    access_t finished[int];
    int next_access_id = 0;
    int outstanding_limit = 1;
    int response_ready_percent = 100;
    longint window_done_cycle = -1000;

    // the access a sequence waited for last
    logic [1:0] write_resp = '0;
    longint write_edge = -1;
    bit write_abandoned = 1'b0;
    logic [31:0] read_data = '0;
    logic [1:0] read_resp = '0;
    longint read_edge = -1;
    bit read_abandoned = 1'b0;
    bit read_checked = 1'b0;

    // a window word that a reset may or may not have written
    bit window_uncertain = 1'b0;
    logic [9:0] uncertain_address = '0;
    logic [31:0] uncertain_old = '0;
    logic [31:0] uncertain_new = '0;

    longint watchdog_limit = 400000;

    function new();
      model = new();
      drive = '0;
      seen = '0;
      for (int n = 0; n < 8; n++) begin
        isp_history[n] = '0;
      end
      for (int latency = 0; latency < 5; latency++) begin
        crossing_match[latency] = 1'b1;
      end
    endfunction

    function void set_state(core_state_t state, longint at_edge);
      core_state = state;
      state_edge = at_edge;
    endfunction

    function bit enable_known(bit value);
      return model.enable == value && cycle >= enable_edge + ENABLE_SETTLE;
    endfunction

    function bit window_active();
      foreach (write_jobs[n]) begin
        if (write_jobs[n].address == ADDR_WIN_DATA) begin
          return 1'b1;
        end
      end
      foreach (read_jobs[n]) begin
        if (read_jobs[n].address == ADDR_WIN_DATA) begin
          return 1'b1;
        end
      end
      return cycle < window_done_cycle + 16;
    endfunction

    // latency bookkeeping

    function void finish_point(point_record_t record);
      longint latency;
      if (!record.written) begin
        return;
      end
      if (record.last_write < 0) begin
        fail($sformatf("no feature write for the point accepted at edge %0d", record.accept_edge));
        return;
      end
      latency = record.last_write - record.accept_edge;
      latency_count++;
      if (latency_min < 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != POINT_LATENCY) begin
        fail($sformatf("point accepted at edge %0d has latency %0d, expected %0d", record.accept_edge, latency,
                       POINT_LATENCY));
      end
    endfunction

    function void retire_points();
      while (point_records.size() > 0) begin
        bit closed;
        closed = cycle >= point_records[0].accept_edge + WRITE_WINDOW;
        if (point_records.size() > 1 && cycle >= point_records[1].accept_edge + FIRST_WRITE_OFFSET - 1) begin
          closed = 1'b1;
        end
        if (!closed) begin
          break;
        end
        finish_point(point_records.pop_front());
      end
    endfunction

    // feature writes taken at the rising edge that began this low phase
    function void note_feature_writes();
      longint unsigned count;
      int owner;
      count = sram_log_pkg::feature_writes;
      if (count == writes_seen) begin
        return;
      end
      writes_seen = count;
      if (ignore_writes || cycle <= ignore_writes_until) begin
        return;
      end
      owner = -1;
      for (int i = point_records.size() - 1; i >= 0; i--) begin
        if (point_records[i].accept_edge <= cycle - FIRST_WRITE_OFFSET) begin
          owner = i;
          break;
        end
      end
      if (owner < 0 || cycle > point_records[owner].accept_edge + WRITE_WINDOW) begin
        fail($sformatf("feature write at edge %0d with no written point in flight", cycle));
      end else if (!point_records[owner].written) begin
        fail($sformatf("feature write at edge %0d for the point accepted at edge %0d, which must write nothing",
                       cycle, point_records[owner].accept_edge));
      end else begin
        point_records[owner].last_write = cycle;
      end
    endfunction

    // at a reset, points whose last write is already due are complete and the rest are lost with the tile
    function void drop_points(longint at_edge);
      foreach (point_records[i]) begin
        if (point_records[i].accept_edge + POINT_LATENCY < at_edge) begin
          finish_point(point_records[i]);
        end
      end
      point_records.delete();
    endfunction

    // what the control registers must show in this cycle

    function void classify_now();
      status_now = -1;
      case (core_state)
        CORE_RESET: begin
          if (cycle >= reset_edge + 4) begin
            status_now = 0;
          end
        end
        CORE_CLEAR: begin
          if (cycle >= reset_edge + 4) begin
            status_now = 0;
          end
        end
        CORE_IDLE: begin
          if (cycle >= idle_solid_edge) begin
            status_now = 3;
          end
        end
        CORE_TILE: begin
          if (cycle >= state_edge + 4) begin
            status_now = 5;
          end
        end
        CORE_DRAIN: begin
          if (cycle >= state_edge + 4) begin
            status_now = 9;
          end
        end
        default: ;
      endcase

      counters_now = (cycle >= last_accept_edge + COUNTER_SETTLE && cycle >= state_edge + IDLE_SETTLE) ||
                     (core_state == CORE_RESET && cycle >= reset_edge + 4);
      surely_idle_now = core_state == CORE_IDLE && cycle >= idle_solid_edge;
      surely_busy_now = core_state == CORE_TILE || core_state == CORE_DRAIN || core_state == CORE_CLEAR ||
                        (core_state == CORE_RESET && cycle >= reset_edge + 3);

      foreach (write_jobs[n]) begin
        if (!write_jobs[n].presented) begin
          write_jobs[n].all_idle &= surely_idle_now;
          write_jobs[n].all_busy &= surely_busy_now;
        end
      end
      foreach (read_jobs[n]) begin
        if (!read_jobs[n].presented) begin
          read_jobs[n].all_idle &= surely_idle_now;
          read_jobs[n].all_busy &= surely_busy_now;
          if (read_jobs[n].address_done) begin
            if (status_now != read_jobs[n].status) begin
              read_jobs[n].status = -1;
            end
            read_jobs[n].counters_ok &= counters_now;
          end
        end
      end
    endfunction

    // output rules that hold in every cycle

    function void check_outputs();
      if (!drive.rst_n) begin
        if (seen.pt_tready !== 1'b0) begin
          fail("pt_tready high while rst_n is in effect");
        end
        if (seen.vox_tvalid !== 1'b0) begin
          fail("vox_tvalid high while rst_n is in effect");
        end
      end else begin
        case (core_state)
          CORE_CLEAR: begin
            if (seen.pt_tready !== 1'b0) begin
              fail("pt_tready high during the hash clear after reset");
            end
          end
          CORE_TILE: begin
            bit slot_start;
            slot_start = cycle + 1 >= header_edge + 2 && (cycle + 1 - header_edge - 2) % SLOT_CYCLES == 0;
            if (seen.pt_tready !== slot_start) begin
              fail($sformatf("pt_tready %b for edge %0d of the tile opened at edge %0d, expected %b", seen.pt_tready,
                             cycle + 1, header_edge, slot_start));
            end
          end
          CORE_DRAIN: begin
            if (seen.pt_tready !== 1'b0) begin
              fail("pt_tready high before the drain has ended");
            end
          end
          CORE_IDLE: begin
            if (cycle == idle_accept_edge && seen.pt_tready !== 1'b0) begin
              fail("pt_tready high in the cycle after an accepted beat");
            end
            if (enable_known(1'b0) && seen.pt_tready !== 1'b0) begin
              fail("pt_tready high in idle with enable 0");
            end
          end
          default: ;
        endcase

        if (seen.vox_tvalid !== 1'b0 && core_state != CORE_DRAIN) begin
          fail("vox_tvalid high outside a drain");
        end
        if (seen.vox_tvalid === 1'b1 && core_state == CORE_DRAIN && tile_last_written &&
            cycle < tile_last_edge + POINT_LATENCY) begin
          fail("drain started before the last point's feature write");
        end

        if (vox_waiting &&
            (seen.vox_tvalid !== 1'b1 || {seen.vox_tdata, seen.vox_tuser, seen.vox_tlast} !== vox_held)) begin
          fail("voxel stream beat changed while it was stalled");
        end
      end

      if (lite_reset_sampled) begin
        if ({seen.csr_awready, seen.csr_wready, seen.csr_arready, seen.csr_bvalid, seen.csr_rvalid} !== 5'b0) begin
          fail("control-register ready or valid high while lite_rst_n is in effect");
        end
      end
    endfunction

    // the crossing must repeat isp_in two cycles later

    function void crossing_tick();
      logic [319:0] noise;
      if (cycle >= 8) begin
        for (int latency = 1; latency <= 4; latency++) begin
          if (seen.isp_out !== isp_history[(cycle - latency) % 8]) begin
            crossing_match[latency] = 1'b0;
          end
        end
        crossing_checks++;
        if (seen.isp_out !== isp_history[(cycle - 2) % 8]) begin
          int matching;
          matching = -1;
          for (int latency = 4; latency >= 0; latency--) begin
            if (seen.isp_out === isp_history[(cycle - latency) % 8]) begin
              matching = latency;
            end
          end
          fail($sformatf("isp_out differs from isp_in of two cycles before (it matches %0d cycles before)", matching));
        end
      end
      noise = {noise64(), noise64(), noise64(), noise64(), noise64()};
      drive.isp_in = noise[287:0];
      isp_history[cycle % 8] = drive.isp_in;
      drive.scan_in = noise[304:288];
    endfunction

    // voxel stream

    function void accept_vox_beat();
      vox_beat_t received;
      vox_beat_t wanted;
      received.data = seen.vox_tdata;
      received.user = seen.vox_tuser;
      received.last = seen.vox_tlast;
      if (expected_beats.size() == 0) begin
        fail($sformatf("voxel stream beat %h section %0d with none expected", seen.vox_tdata, seen.vox_tuser));
        return;
      end
      wanted = expected_beats.pop_front();
      beats_compared++;
      if (received !== wanted) begin
        $display("expected voxel stream beat %h section %0d last %b", wanted.data, wanted.user, wanted.last);
        fail($sformatf("voxel stream beat %0d of the drain is %h section %0d last %b", drain_beats, received.data,
                       received.user, received.last));
      end
      drain_beats++;
      if (wanted.last) begin
        model.tiles++;
        drain_cycles = cycle + 1 - (tile_last_edge + POINT_LATENCY);
        drain_beats = 0;
        set_state(CORE_IDLE, cycle + 1);
        idle_solid_edge = cycle + 1 + IDLE_SETTLE;
      end
    endfunction

    function void vox_tick();
      drive.vox_tready = noise_chance(vox_ready_percent);
      vox_waiting = 1'b0;
      if (seen.vox_tvalid === 1'b1) begin
        if (drive.vox_tready) begin
          accept_vox_beat();
        end else begin
          vox_waiting = 1'b1;
          vox_held = {seen.vox_tdata, seen.vox_tuser, seen.vox_tlast};
        end
      end
    endfunction

    // point stream

    function void accept_point_beat(stream_beat_t beat, longint at_edge);
      bit closes;
      outcome_t outcome;

      if (core_state != CORE_IDLE && core_state != CORE_TILE) begin
        fail($sformatf("point stream beat accepted at edge %0d while the core is busy", at_edge));
        return;
      end
      if (core_state == CORE_IDLE && enable_known(1'b0)) begin
        fail("point stream beat accepted with enable 0");
      end
      last_accept_edge = at_edge;
      closes = model.accept_beat(beat.data, core_state == CORE_IDLE ? beat.user : 1'b0, beat.last, expected_beats,
                                 outcome);

      if (core_state == CORE_IDLE) begin
        if (beat.user) begin
          header_edge = at_edge;
          tile_points = 0;
          previous_point_edge = -1;
          tiles_opened++;
          drain_beats = 0;
          if (closes) begin
            tile_last_edge = at_edge;
            tile_last_written = 1'b0;
            set_state(CORE_DRAIN, at_edge);
          end else begin
            set_state(CORE_TILE, at_edge);
          end
        end else begin
          idle_accept_edge = at_edge;
          total_discards++;
        end
        return;
      end

      tile_points++;
      if ((at_edge - header_edge - 2) % SLOT_CYCLES != 0) begin
        fail($sformatf("point accepted at edge %0d, off the slots of the tile opened at edge %0d", at_edge,
                       header_edge));
      end
      if (measure_intervals && previous_point_edge >= 0) begin
        longint interval;
        interval = at_edge - previous_point_edge;
        interval_count++;
        interval_sum += interval;
        if (interval_min < 0 || interval < interval_min) begin
          interval_min = interval;
        end
        if (interval > interval_max) begin
          interval_max = interval;
        end
      end
      previous_point_edge = at_edge;
      point_records.push_back('{at_edge, outcome == POINT_WRITTEN, -1});
      case (outcome)
        POINT_RANGE_DROP: total_range_drops++;
        POINT_PROBE_DROP: total_probe_drops++;
        POINT_VOXEL_DROP: total_voxel_drops++;
        default: ;
      endcase
      if (closes) begin
        tile_last_edge = at_edge;
        tile_last_written = outcome == POINT_WRITTEN;
        set_state(CORE_DRAIN, at_edge);
      end
    endfunction

    function void point_tick(bit reset_edge_next);
      if (!pt_loaded && point_queue.size() > 0) begin
        pt_loaded = 1'b1;
        pt_gap = point_queue[0].gap;
      end
      if (pt_loaded && pt_gap == 0) begin
        drive.pt_tvalid = 1'b1;
        drive.pt_tdata = point_queue[0].data;
        drive.pt_tuser = point_queue[0].user;
        drive.pt_tlast = point_queue[0].last;
      end else begin
        if (pt_loaded) begin
          pt_gap--;
        end
        drive.pt_tvalid = 1'b0;
        drive.pt_tdata = noise64();
        drive.pt_tuser = noise64() % 2;
        drive.pt_tlast = noise64() % 2;
      end

      // idle with a beat on offer: it must be taken soon
      if (core_state == CORE_IDLE && cycle >= idle_solid_edge && enable_known(1'b1) && !window_active() &&
          drive.pt_tvalid && drive.rst_n) begin
        idle_wait = seen.pt_tready === 1'b1 ? 0 : idle_wait + 1;
        if (idle_wait > IDLE_ACCEPT_LIMIT) begin
          fail("point stream beat not accepted while the core is idle and enabled");
          idle_wait = 0;
        end
      end else begin
        idle_wait = 0;
      end

      if (drive.pt_tvalid && seen.pt_tready === 1'b1) begin
        stream_beat_t beat;
        beat = point_queue.pop_front();
        pt_loaded = 1'b0;
        if (reset_edge_next || !drive.rst_n) begin
          beats_lost++;
        end else begin
          accept_point_beat(beat, cycle + 1);
        end
      end
    endfunction

    // control registers: the oldest write has just been answered
    function void write_response_arrived();
      access_t job;
      job = write_jobs[0];
      if (job.address == ADDR_WIN_DATA) begin
        if (job.all_idle && job.resp !== RESP_OKAY) begin
          fail($sformatf("window write refused with response %0d while the core is idle", job.resp));
        end
        if (job.all_busy && job.resp !== RESP_SLVERR) begin
          fail($sformatf("window write answered %0d while the core is busy", job.resp));
        end
        if (job.resp === RESP_OKAY) begin
          if (window_uncertain && uncertain_address == model.window_address && job.strobes == 4'hF) begin
            window_uncertain = 1'b0;
          end
          model.window_access(1'b1, job.data, job.strobes);
        end else if (job.resp === RESP_SLVERR) begin
          if (reset_edge > job.start) begin
            note_uncertain_word(job);
          end
        end else begin
          fail($sformatf("window write answered %0d", job.resp));
        end
      end else if (job.resp !== RESP_OKAY) begin
        fail($sformatf("write of register %h answered %0d", job.address, job.resp));
      end
    endfunction

    // control registers: the oldest read has just been answered
    function void read_response_arrived();
      access_t job;
      job = read_jobs[0];
      job.checked = 1'b0;
      if (job.address == ADDR_WIN_DATA) begin
        if (job.all_idle && job.resp !== RESP_OKAY) begin
          fail($sformatf("window read refused with response %0d while the core is idle", job.resp));
        end
        if (job.all_busy && job.resp !== RESP_SLVERR) begin
          fail($sformatf("window read answered %0d while the core is busy", job.resp));
        end
        if (job.resp === RESP_OKAY) begin
          logic [31:0] word;
          word = model.weights.read_word(model.window_address);
          if (window_uncertain && uncertain_address == model.window_address) begin
            if (job.read_data !== uncertain_old && job.read_data !== uncertain_new) begin
              fail($sformatf("window word %h reads %h, neither its old value %h nor its new value %h",
                             model.window_address, job.read_data, uncertain_old, uncertain_new));
            end
            model.weights.write_word(model.window_address, job.read_data, 4'hF);
            window_uncertain = 1'b0;
          end else if (job.read_data !== word) begin
            fail($sformatf("window word %h reads %h, expected %h", model.window_address, job.read_data, word));
          end
          model.window_access(1'b0, '0, '0);
          job.checked = 1'b1;
        end else if (job.resp === RESP_SLVERR) begin
          if (job.read_data !== '0) begin
            fail("read data not zero with SLVERR");
          end
        end else begin
          fail($sformatf("window read answered %0d", job.resp));
        end
      end else if (job.resp !== RESP_OKAY) begin
        fail($sformatf("read of register %h answered %0d", job.address, job.resp));
      end else if (job.address == ADDR_STATUS) begin
        if (job.status >= 0) begin
          job.checked = 1'b1;
          if (job.read_data !== 32'(job.status)) begin
            fail($sformatf("STATUS reads %h, expected %h", job.read_data, job.status));
          end
        end
      end else if (model.is_counter(job.address)) begin
        if (job.counters_ok) begin
          job.checked = 1'b1;
          if (job.read_data !== model.register_value(job.address)) begin
            fail($sformatf("counter %h reads %0d, expected %0d", job.address, job.read_data,
                           model.register_value(job.address)));
          end
        end
      end else begin
        job.checked = 1'b1;
        if (job.read_data !== job.expected) begin
          fail($sformatf("register %h reads %h, expected %h", job.address, job.read_data, job.expected));
        end
      end
      read_jobs[0].checked = job.checked;
      if (job.checked) begin
        reads_judged++;
      end
    endfunction

    function void note_uncertain_word(access_t job);
      logic [31:0] old_word;
      logic [31:0] new_word;
      old_word = model.weights.read_word(model.window_address);
      new_word = old_word;
      for (int b = 0; b < 4; b++) begin
        if (job.strobes[b]) begin
          new_word[8 * b +: 8] = job.data[8 * b +: 8];
        end
      end
      window_uncertain = 1'b1;
      uncertain_address = model.window_address;
      uncertain_old = old_word;
      uncertain_new = new_word;
    endfunction

    function void retire_write();
      if (write_jobs[0].address == ADDR_WIN_DATA) begin
        window_done_cycle = cycle + 1;
      end
      finished[write_jobs[0].id] = write_jobs[0];
      void'(write_jobs.pop_front());
    endfunction

    function void retire_read();
      if (read_jobs[0].address == ADDR_WIN_DATA) begin
        window_done_cycle = cycle + 1;
      end
      finished[read_jobs[0].id] = read_jobs[0];
      void'(read_jobs.pop_front());
    endfunction

    // lite_rst_n ends every access in flight without a response
    function void abandon_accesses();
      foreach (write_jobs[n]) begin
        if (write_jobs[n].address == ADDR_WIN_DATA && write_jobs[n].address_done && write_jobs[n].data_done &&
            !write_jobs[n].presented) begin
          note_uncertain_word(write_jobs[n]);
        end
        if (write_jobs[n].address == ADDR_WIN_DATA) begin
          window_done_cycle = cycle;
        end
        write_jobs[n].abandoned = 1'b1;
        finished[write_jobs[n].id] = write_jobs[n];
      end
      foreach (read_jobs[n]) begin
        if (read_jobs[n].address == ADDR_WIN_DATA) begin
          window_done_cycle = cycle;
        end
        read_jobs[n].abandoned = 1'b1;
        finished[read_jobs[n].id] = read_jobs[n];
      end
      write_jobs.delete();
      read_jobs.delete();
    endfunction

    function void csr_noise();
      drive.csr_awaddr = noise64();
      drive.csr_wdata = noise64();
      drive.csr_wstrb = noise64();
      drive.csr_araddr = noise64();
    endfunction

    function void csr_tick();
      bit previous;
      previous = drive.lite_rst_n;
      if (lite_reset_request) begin
        if (previous) begin
          abandon_accesses();
          model.lite_reset();
          enable_edge = cycle + 1;
        end
        drive.lite_rst_n = 1'b0;
        drive.csr_awvalid = 1'b0;
        drive.csr_wvalid = 1'b0;
        drive.csr_arvalid = 1'b0;
        drive.csr_bready = previous ? 1'b0 : noise_chance(50);
        drive.csr_rready = previous ? 1'b0 : noise_chance(50);
        csr_noise();
        return;
      end
      drive.lite_rst_n = 1'b1;
      if (!previous) begin
        drive.csr_awvalid = 1'b0;
        drive.csr_wvalid = 1'b0;
        drive.csr_arvalid = 1'b0;
        drive.csr_bready = noise_chance(50);
        drive.csr_rready = noise_chance(50);
        csr_noise();
        return;
      end

      // write response
      drive.csr_bready = noise_chance(response_ready_percent);
      if (seen.csr_bvalid === 1'b1) begin
        if (write_jobs.size() == 0 || !(write_jobs[0].address_done && write_jobs[0].data_done)) begin
          fail("write response with no write outstanding");
        end else begin
          if (!write_jobs[0].presented) begin
            write_jobs[0].presented = 1'b1;
            write_jobs[0].resp = seen.csr_bresp;
            write_response_arrived();
          end else if (seen.csr_bresp !== write_jobs[0].resp) begin
            fail("bresp changed while the response was stalled");
          end
          if (drive.csr_bready) begin
            retire_write();
          end
        end
      end else if (write_jobs.size() > 0 && write_jobs[0].presented) begin
        fail("bvalid dropped before the response was taken");
      end

      // read response
      drive.csr_rready = noise_chance(response_ready_percent);
      if (seen.csr_rvalid === 1'b1) begin
        if (read_jobs.size() == 0 || !read_jobs[0].address_done) begin
          fail("read response with no read outstanding");
        end else begin
          if (!read_jobs[0].presented) begin
            read_jobs[0].presented = 1'b1;
            read_jobs[0].read_data = seen.csr_rdata;
            read_jobs[0].resp = seen.csr_rresp;
            read_response_arrived();
          end else if (seen.csr_rdata !== read_jobs[0].read_data || seen.csr_rresp !== read_jobs[0].resp) begin
            fail("read data changed while the response was stalled");
          end
          if (drive.csr_rready) begin
            retire_read();
          end
        end
      end else if (read_jobs.size() > 0 && read_jobs[0].presented) begin
        fail("rvalid dropped before the data was taken");
      end

      // write address and data of the oldest write still sending them
      csr_noise();
      drive.csr_awvalid = 1'b0;
      drive.csr_wvalid = 1'b0;
      foreach (write_jobs[n]) begin
        if (!write_jobs[n].address_done || !write_jobs[n].data_done) begin
          if (!write_jobs[n].address_done) begin
            if (write_jobs[n].address_delay > 0) begin
              write_jobs[n].address_delay--;
            end else begin
              drive.csr_awvalid = 1'b1;
              drive.csr_awaddr = write_jobs[n].address;
            end
          end
          if (!write_jobs[n].data_done) begin
            if (write_jobs[n].data_delay > 0) begin
              write_jobs[n].data_delay--;
            end else begin
              drive.csr_wvalid = 1'b1;
              drive.csr_wdata = write_jobs[n].data;
              drive.csr_wstrb = write_jobs[n].strobes;
            end
          end
          if (drive.csr_awvalid && seen.csr_awready === 1'b1) begin
            write_jobs[n].address_done = 1'b1;
          end
          if (drive.csr_wvalid && seen.csr_wready === 1'b1) begin
            write_jobs[n].data_done = 1'b1;
          end
          if (write_jobs[n].address_done && write_jobs[n].data_done) begin
            write_jobs[n].taken_edge = cycle + 1;
            if (write_jobs[n].address != ADDR_WIN_DATA) begin
              bit enable_before;
              enable_before = model.enable;
              model.register_write(write_jobs[n].address, write_jobs[n].data, write_jobs[n].strobes);
              if (model.enable != enable_before) begin
                enable_edge = cycle + 1;
              end
            end
          end
          break;
        end
      end

      // read address of the oldest read still sending it
      drive.csr_arvalid = 1'b0;
      foreach (read_jobs[n]) begin
        if (!read_jobs[n].address_done) begin
          if (read_jobs[n].address_delay > 0) begin
            read_jobs[n].address_delay--;
          end else begin
            drive.csr_arvalid = 1'b1;
            drive.csr_araddr = read_jobs[n].address;
          end
          if (drive.csr_arvalid && seen.csr_arready === 1'b1) begin
            read_jobs[n].address_done = 1'b1;
            read_jobs[n].taken_edge = cycle + 1;
            read_jobs[n].expected = model.register_value(read_jobs[n].address);
            read_jobs[n].status = status_now;
            read_jobs[n].counters_ok = counters_now;
          end
          break;
        end
      end
    endfunction
    // everything the bench does in one cycle, in the low phase of clk
    // a falling edge of clk before the first rising edge carries no outputs to judge
    function void tick(observed_t observed, longint rising_edges);
      bit lite_tick;
      bit previous_rst_n;
      bit reset_begins;
      bit reset_ends;

      if (rising_edges == 0) begin
        return;
      end
      cycle = rising_edges;
      seen = observed;
      lite_tick = !seen.lite_clk;
      if (seen.lite_clk) begin
        lite_reset_sampled = !drive.lite_rst_n;
      end
      if (cycle > watchdog_limit) begin
        $display("ERROR cycle %0d: watchdog", cycle);
        errors++;
        finish_failed();
      end

      note_feature_writes();
      retire_points();
      if (core_state == CORE_CLEAR && cycle >= release_edge + CLEAR_CYCLES) begin
        set_state(CORE_IDLE, cycle + 1);
        idle_solid_edge = release_edge + CLEAR_CYCLES + CLEAR_SLACK;
      end
      classify_now();
      check_outputs();
      crossing_tick();

      previous_rst_n = drive.rst_n;
      drive.rst_n = !core_reset_request;
      reset_begins = previous_rst_n && !drive.rst_n;
      reset_ends = !previous_rst_n && drive.rst_n;

      vox_tick();
      point_tick(reset_begins);
      if (lite_tick) begin
        csr_tick();
      end

      if (reset_begins) begin
        reset_edge = cycle + 1;
        set_state(CORE_RESET, cycle + 1);
        model.core_reset();
        expected_beats.delete();
        drop_points(cycle + 1);
        ignore_writes = 1'b1;
        vox_waiting = 1'b0;
        drain_beats = 0;
      end
      if (reset_ends) begin
        release_edge = cycle + 1;
        set_state(CORE_CLEAR, cycle + 1);
        ignore_writes = 1'b0;
        ignore_writes_until = cycle + 3;
      end
      ->tick_event;
    endfunction

    // sequences set these knobs through functions, because Verilator drops a store to a class member when
    // a loop of suspending calls and a second store follow it, although other processes read it in between
    function void set_vox_ready(int percent);
      vox_ready_percent = percent;
    endfunction

    function void set_response_ready(int percent);
      response_ready_percent = percent;
    endfunction

    function void set_outstanding(int limit);
      outstanding_limit = limit;
    endfunction

    function void request_core_reset(bit value);
      core_reset_request = value;
    endfunction

    function void request_lite_reset(bit value);
      lite_reset_request = value;
    endfunction

    function void set_point_user(int percent);
      point_user_percent = percent;
    endfunction

    function void set_measure_intervals(bit value);
      measure_intervals = value;
    endfunction

    // sequence helpers

    task cycles(int count);
      repeat (count) @(tick_event);
    endtask

    task wait_quiet(int limit = 40000);
      int waited;
      waited = 0;
      while (!(point_queue.size() == 0 && !pt_loaded && core_state == CORE_IDLE && expected_beats.size() == 0 &&
               cycle >= idle_solid_edge)) begin
        @(tick_event);
        waited++;
        if (waited > limit) begin
          fail("timeout waiting for every tile to drain");
          break;
        end
      end
    endtask

    task wait_tile_points(int count, int limit = 40000);
      int waited;
      waited = 0;
      while (!(core_state == CORE_TILE && tile_points >= count)) begin
        @(tick_event);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout waiting for %0d points of a tile", count));
          break;
        end
      end
    endtask

    task wait_drain_beats(int count, int limit = 40000);
      int waited;
      waited = 0;
      while (!(core_state == CORE_DRAIN && drain_beats >= count)) begin
        @(tick_event);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout waiting for %0d drain beats", count));
          break;
        end
      end
    endtask

    // wait for a tile counted from the start of the run
    task wait_tile(int opened, int points, int limit = 40000);
      int waited;
      waited = 0;
      while (!(tiles_opened > opened ||
               (tiles_opened == opened && (core_state != CORE_TILE || tile_points >= points)))) begin
        @(tick_event);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout waiting for %0d points of tile %0d", points, opened));
          break;
        end
      end
    endtask

    task wait_state(core_state_t state, int limit = 40000);
      int waited;
      waited = 0;
      while (core_state != state) begin
        @(tick_event);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout waiting for core state %s", state.name()));
          break;
        end
      end
    endtask

    // control-register accesses

    function access_t new_access(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int address_delay,
                                 int data_delay);
      access_t job;
      job.id = next_access_id++;
      job.address = address;
      job.data = data;
      job.strobes = strobes;
      job.address_delay = address_delay;
      job.data_delay = data_delay;
      job.address_done = 1'b0;
      job.data_done = 1'b0;
      job.taken_edge = -1;
      job.start = cycle;
      job.presented = 1'b0;
      job.abandoned = 1'b0;
      job.read_data = '0;
      job.resp = '0;
      job.expected = '0;
      job.status = -1;
      job.counters_ok = 1'b0;
      job.all_idle = 1'b1;
      job.all_busy = 1'b1;
      job.checked = 1'b0;
      return job;
    endfunction

    task wait_finished(int id, string what);
      int waited;
      waited = 0;
      while (!finished.exists(id)) begin
        @(tick_event);
        if (++waited > 8000) begin
          fail($sformatf("timeout on a %s", what));
          break;
        end
      end
    endtask

    task start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int address_delay,
                     int data_delay, output int id);
      access_t job;
      int waited;
      waited = 0;
      while (write_jobs.size() >= outstanding_limit) begin
        @(tick_event);
        if (++waited > 8000) begin
          fail("timeout waiting for the write channel");
          break;
        end
      end
      job = new_access(address, data, strobes, address_delay, data_delay);
      id = job.id;
      write_jobs.push_back(job);
    endtask

    task finish_write(int id);
      wait_finished(id, "control-register write");
      if (finished.exists(id)) begin
        write_resp = finished[id].resp;
        write_edge = finished[id].taken_edge;
        write_abandoned = finished[id].abandoned;
        finished.delete(id);
      end
    endtask

    function bit write_taken(int id);
      foreach (write_jobs[n]) begin
        if (write_jobs[n].id == id) begin
          return write_jobs[n].address_done && write_jobs[n].data_done;
        end
      end
      return finished.exists(id);
    endfunction

    function bit read_taken(int id);
      foreach (read_jobs[n]) begin
        if (read_jobs[n].id == id) begin
          return read_jobs[n].address_done;
        end
      end
      return finished.exists(id);
    endfunction

    task csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF, int address_delay = 0,
                   int data_delay = 0);
      int id;
      start_write(address, data, strobes, address_delay, data_delay, id);
      finish_write(id);
    endtask

    task start_read(logic [11:0] address, int address_delay, output int id);
      access_t job;
      int waited;
      waited = 0;
      while (read_jobs.size() >= outstanding_limit) begin
        @(tick_event);
        if (++waited > 8000) begin
          fail("timeout waiting for the read channel");
          break;
        end
      end
      job = new_access(address, '0, '0, address_delay, 0);
      id = job.id;
      read_jobs.push_back(job);
    endtask

    task finish_read(int id);
      wait_finished(id, "control-register read");
      if (finished.exists(id)) begin
        read_data = finished[id].read_data;
        read_resp = finished[id].resp;
        read_edge = finished[id].taken_edge;
        read_abandoned = finished[id].abandoned;
        read_checked = finished[id].checked;
        finished.delete(id);
      end
    endtask

    task csr_read(logic [11:0] address, int address_delay = 0);
      int id;
      start_read(address, address_delay, id);
      finish_read(id);
    endtask

    // a read whose value the bench must be able to judge
    task require_checked(logic [11:0] address);
      if (!read_abandoned && !read_checked) begin
        fail($sformatf("read of register %h could not be judged", address));
      end
    endtask

    task csr_check(logic [11:0] address);
      csr_read(address);
      require_checked(address);
    endtask

    task burst_reads(logic [11:0] addresses[], bit judged = 1'b1);
      int ids[$];
      int id;
      set_outstanding(3);
      foreach (addresses[n]) begin
        start_read(addresses[n], 0, id);
        ids.push_back(id);
      end
      foreach (ids[n]) begin
        finish_read(ids[n]);
        if (judged) begin
          require_checked(addresses[n]);
        end
      end
      set_outstanding(1);
    endtask

    task burst_writes(logic [11:0] addresses[], logic [31:0] values[]);
      int ids[$];
      int id;
      set_outstanding(3);
      foreach (addresses[n]) begin
        start_write(addresses[n], values[n], 4'hF, 0, 0, id);
        ids.push_back(id);
      end
      foreach (ids[n]) begin
        finish_write(ids[n]);
      end
      set_outstanding(1);
    endtask

    task expect_status(int value);
      csr_check(ADDR_STATUS);
      if (read_data !== 32'(value)) begin
        fail($sformatf("STATUS reads %h, expected %h", read_data, value));
      end
    endtask

    task wait_counters_settled(int limit = 4000);
      int waited;
      waited = 0;
      while (!counters_now) begin
        @(tick_event);
        if (++waited > limit) begin
          fail("counters never settled");
          break;
        end
      end
    endtask

    task check_counters();
      wait_counters_settled();
      csr_check(ADDR_POINTS);
      csr_check(ADDR_RANGE_DROPS);
      csr_check(ADDR_PROBE_DROPS);
      csr_check(ADDR_VOXEL_DROPS);
      csr_check(ADDR_TILES);
      csr_check(ADDR_DISCARDS);
    endtask

    task check_registers();
      csr_check(ADDR_CTRL);
      csr_check(ADDR_PITCH_X);
      csr_check(ADDR_PITCH_Y);
      csr_check(ADDR_PITCH_Z);
      csr_check(ADDR_SHIFT);
      csr_check(ADDR_WIN_ADDR);
    endtask

    task configure(logic [15:0] pitch_x, logic [15:0] pitch_y, logic [15:0] pitch_z, logic [4:0] shift1,
                   logic [4:0] shift2);
      csr_write(ADDR_PITCH_X, {16'(random64()), pitch_x}, 4'b0011);
      csr_write(ADDR_PITCH_Y, {16'd0, pitch_y});
      csr_write(ADDR_PITCH_Z, {16'd0, pitch_z});
      csr_write(ADDR_SHIFT, {19'd0, shift2, 3'd0, shift1});
    endtask

    task set_enable(bit value);
      csr_write(ADDR_CTRL, {31'd0, value});
    endtask

    // weights

    logic [255:0] image_wa[64];
    logic [255:0] image_wb[64];

    function void set_parameter(int layer, int channel, logic [31:0] bias, logic [15:0] scale,
                                logic [15:0] unused);
      int row;
      row = (layer == 1 ? 8 : 16) + channel / 4;
      image_wb[row][64 * (channel % 4) +: 64] = {unused, scale, bias};
    endfunction

    // style 0 plain, 1 with saturating channels, 2 with junk in the unused parameter bits
    function void make_weights(int style);
      for (int row = 0; row < 64; row++) begin
        for (int part = 0; part < 4; part++) begin
          image_wa[row][64 * part +: 64] = random64();
          image_wb[row][64 * part +: 64] = random64();
        end
      end

      // channel 0 and feature 0 carry intensity[7:1] through both layers at shift 12
      for (int i = 0; i < POINT_FEATURES; i++) begin
        image_wb[i][7:0] = i == 6 ? 8'd1 : 8'd0;
      end
      for (int j = 0; j < HIDDEN; j++) begin
        image_wa[j][7:0] = j == 0 ? 8'd1 : 8'd0;
      end

      for (int j = 0; j < HIDDEN; j++) begin
        set_parameter(1, j, 32'(random_range(-6000, 6000)), 16'(random_range(10, 80)),
                      style == 2 ? 16'(random64()) : 16'd0);
      end
      for (int k = 0; k < FEATURES; k++) begin
        set_parameter(2, k, 32'(random_range(-8000, 8000)), 16'(random_range(8, 60)),
                      style == 2 ? 16'(random64()) : 16'd0);
      end
      set_parameter(1, 0, 32'd0, 16'd4096, style == 2 ? 16'hFFFF : 16'd0);
      set_parameter(2, 0, 32'd0, 16'd4096, style == 2 ? 16'hA5A5 : 16'd0);

      if (style == 1) begin
        set_parameter(1, 1, 32'h7FFFFFFF, 16'hFFFF, 16'd0);
        set_parameter(1, 2, 32'h7FFF0000, 16'hFFFF, 16'd0);
        set_parameter(1, 3, 32'h80000000, 16'hFFFF, 16'd0);
        set_parameter(1, 4, 32'h80001234, 16'hFFFF, 16'd0);
        set_parameter(1, 5, 32'h12345678, 16'h0000, 16'd0);
        set_parameter(2, 1, 32'h7FFFFFFF, 16'hFFFF, 16'd0);
        set_parameter(2, 2, 32'h7FFFFFF0, 16'hFFFF, 16'd0);
        set_parameter(2, 3, 32'h80000000, 16'hFFFF, 16'd0);
        set_parameter(2, 4, 32'h80000123, 16'hFFFF, 16'd0);
        set_parameter(2, 5, 32'h76543210, 16'h0000, 16'd0);
        set_parameter(2, 6, 32'h00000000, 16'hFFFF, 16'd0);
        set_parameter(2, 7, 32'hFFFFFF00, 16'hFFFF, 16'd0);
      end
    endfunction

    function logic [31:0] image_word(logic [9:0] address);
      logic [255:0] row;
      row = address[9] ? image_wb[address[8:3]] : image_wa[address[8:3]];
      return row[32 * address[2:0] +: 32];
    endfunction

    // two writes in flight, so the next one waits on the bus while the previous one is answered
    task write_window_words(logic [9:0] start, int count);
      int pending[$];
      int id;
      csr_write(ADDR_WIN_ADDR, {22'd0, start});
      set_outstanding(2);
      for (int w = 0; w <= count; w++) begin
        if (w < count) begin
          start_write(ADDR_WIN_DATA, image_word(start + 10'(w)), 4'hF, 0, 0, id);
          pending.push_back(id);
        end
        if (pending.size() == 2 || (w == count && pending.size() > 0)) begin
          finish_write(pending.pop_front());
          if (write_resp !== RESP_OKAY) begin
            fail("weight word refused");
          end
        end
      end
      set_outstanding(1);
    endtask

    // only the rows in use: WB 0..6 and 8..31, WA 0..63
    task load_weights(int style);
      make_weights(style);
      write_window_words({1'b1, 6'd0, 3'd0}, 56);
      write_window_words({1'b1, 6'd8, 3'd0}, 192);
      write_window_words({1'b0, 6'd0, 3'd0}, 512);
    endtask

    task read_back_weights(int count);
      for (int n = 0; n < count; n++) begin
        logic [9:0] address;
        address = random_chance(50) ? {1'b0, 6'(random_range(0, 63)), 3'(random_range(0, 7))} :
                                      {1'b1, 6'(random_range(8, 31)), 3'(random_range(0, 7))};
        csr_write(ADDR_WIN_ADDR, {22'd0, address});
        csr_check(ADDR_WIN_DATA);
      end
    endtask

    // both resets at time zero, the hash clear, weights and configuration
    task start_block(bit enable_input, int weight_style = 0);
      cycles(8);
      request_core_reset(1'b0);
      request_lite_reset(1'b0);
      cycles(4);
      expect_status(0);
      csr_check(ADDR_CTRL);
      while (cycle < release_edge + CLEAR_CYCLES + CLEAR_SLACK) begin
        @(tick_event);
      end
      expect_status(3);
      load_weights(weight_style);
      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, STANDARD_SHIFT, STANDARD_SHIFT);
      if (enable_input) begin
        set_enable(1'b1);
      end
    endtask

    // point stimulus

    typedef struct {
      int x;
      int y;
      int z;
      int intensity;
    } voxel_point_t;

    typedef voxel_point_t point_list_t[$];

    function longint ceil_div(longint numerator, longint denominator);
      if (numerator >= 0) begin
        return (numerator + denominator - 1) / denominator;
      end
      return -((-numerator) / denominator);
    endfunction

    // a coordinate in cm that lands in the given voxel
    function logic [15:0] axis_point(logic [15:0] origin, logic [15:0] pitch, int voxel);
      longint low;
      longint high;
      longint point;
      if (pitch == 0) begin
        return origin + 16'(random_range(0, 300));
      end
      low = ceil_div(longint'(voxel) * 65536, longint'(pitch));
      high = ceil_div((longint'(voxel) + 1) * 65536, longint'(pitch)) - 1;
      point = longint'($signed(origin)) + low + random_range(0, int'(high - low));
      if (point < -32768 || point > 32767) begin
        fail($sformatf("bench: voxel %0d is out of reach of origin %0d at pitch %h", voxel, $signed(origin), pitch));
      end
      return point[15:0];
    endfunction

    function logic [63:0] make_point(logic [47:0] origin, logic [15:0] pitch_x, logic [15:0] pitch_y,
                                     logic [15:0] pitch_z, voxel_point_t target);
      logic [63:0] beat;
      quant_t result;
      bit in_range;
      beat[15:0] = axis_point(origin[15:0], pitch_x, target.x);
      beat[31:16] = axis_point(origin[31:16], pitch_y, target.y);
      beat[47:32] = axis_point(origin[47:32], pitch_z, target.z);
      beat[55:48] = 8'(target.intensity);
      beat[63:56] = 8'(random64());
      result = quantize(beat, origin, pitch_x, pitch_y, pitch_z);
      in_range = target.x >= 0 && target.x <= 1023 && target.y >= 0 && target.y <= 1023 && target.z >= 0 &&
               target.z <= 31;
      if (pitch_x != 0 && pitch_y != 0 && pitch_z != 0 &&
          (result.in_range != in_range || (in_range && (result.x != target.x || result.y != target.y ||
                                                    result.z != target.z)))) begin
        fail("bench: point generator missed its voxel");
      end
      return beat;
    endfunction

    function voxel_point_t voxel_at(int x, int y, int z);
      voxel_point_t point;
      point.x = x;
      point.y = y;
      point.z = z;
      point.intensity = random_range(0, 255);
      return point;
    endfunction

    function voxel_point_t voxel_of_digits(logic [24:0] digits);
      logic [9:0] x;
      logic [9:0] y;
      logic [4:0] z;
      unpermute(digits, x, y, z);
      return voxel_at(x, y, z);
    endfunction

    // a voxel whose key has the given home slot
    function voxel_point_t voxel_with_home(int home);
      logic [24:0] digits;
      int high;
      int middle;
      high = random_range(0, 127);
      middle = random_range(0, 511);
      digits = {7'(high), 9'(middle), 9'(((home - middle - high) % 511 + 1022) % 511)};
      if (home_of_digits(digits) != home) begin
        fail("bench: key construction missed its home slot");
      end
      return voxel_of_digits(digits);
    endfunction

    function voxel_point_t outside_point();
      voxel_point_t point;
      point = voxel_at(random_range(0, 1023), random_range(0, 1023), random_range(0, 31));
      case (random_range(0, 5))
        0: point.x = -random_range(1, 3);
        1: point.x = 1023 + random_range(1, 3);
        2: point.y = -random_range(1, 3);
        3: point.y = 1023 + random_range(1, 3);
        4: point.z = -random_range(1, 3);
        default: point.z = 31 + random_range(1, 3);
      endcase
      return point;
    endfunction

    function point_list_t voxel_box(int count, int x0, int y0, int z0, int span_xy, int span_z);
      point_list_t set;
      bit taken[logic [24:0]];
      while (set.size() < count) begin
        voxel_point_t point;
        logic [24:0] key;
        point = voxel_at(x0 + random_range(0, span_xy - 1), y0 + random_range(0, span_xy - 1),
                         z0 + random_range(0, span_z - 1));
        key = {5'(point.z), 10'(point.y), 10'(point.x)};
        if (!taken.exists(key)) begin
          taken[key] = 1'b1;
          set.push_back(point);
        end
      end
      return set;
    endfunction

    function point_list_t pick_points(point_list_t set, int count, int outside_percent);
      point_list_t points;
      for (int n = 0; n < count; n++) begin
        voxel_point_t point;
        if (random_chance(outside_percent)) begin
          point = outside_point();
        end else begin
          point = set[random_range(0, set.size() - 1)];
          point.intensity = random_range(0, 255);
        end
        points.push_back(point);
      end
      return points;
    endfunction

    function void shuffle_points(ref point_list_t points);
      for (int i = points.size() - 1; i > 0; i--) begin
        int j;
        voxel_point_t held;
        j = random_range(0, i);
        held = points[i];
        points[i] = points[j];
        points[j] = held;
      end
    endfunction

    // voxels that the model keeps for a list of points
    function int predict_voxels(logic [47:0] origin, logic [15:0] pitch_x, logic [15:0] pitch_y,
                                logic [15:0] pitch_z, point_list_t points);
      vfe_tile scratch;
      scratch = new({16'd0, origin}, pitch_x, pitch_y, pitch_z, 5'd0, 5'd0);
      foreach (points[n]) begin
        void'(scratch.add_point(make_point(origin, pitch_x, pitch_y, pitch_z, points[n])));
      end
      return scratch.voxels;
    endfunction

    task queue_tile(logic [15:0] number, logic [47:0] origin, logic [15:0] pitch_x, logic [15:0] pitch_y,
                    logic [15:0] pitch_z, point_list_t points, int gap_low = 0, int gap_high = 0,
                    int header_gap = 0);
      stream_beat_t beat;
      if (window_uncertain) begin
        fail("bench: a window word is still unresolved when a tile starts");
      end
      beat.data = {number, origin};
      beat.user = 1'b1;
      beat.last = points.size() == 0;
      beat.gap = header_gap;
      point_queue.push_back(beat);
      foreach (points[n]) begin
        beat.data = make_point(origin, pitch_x, pitch_y, pitch_z, points[n]);
        beat.user = random_chance(point_user_percent);
        beat.last = n == points.size() - 1;
        beat.gap = random_range(gap_low, gap_high);
        point_queue.push_back(beat);
      end
    endtask

    task queue_standard_tile(logic [15:0] number, point_list_t points, int gap_low = 0, int gap_high = 0,
                             int header_gap = 0);
      queue_tile(number, STANDARD_ORIGIN, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, points, gap_low,
                 gap_high, header_gap);
    endtask

    // beats of a non-header kind, sent with no tile open
    task queue_strays(int count);
      stream_beat_t beat;
      for (int n = 0; n < count; n++) begin
        beat.data = random64();
        beat.user = 1'b0;
        beat.last = random64() % 2;
        beat.gap = random_range(0, 3);
        point_queue.push_back(beat);
      end
    endtask

    // drop the beats that are queued but not yet on the bus, and close whatever is left on it
    function void flush_points();
      stream_beat_t closing;
      while (point_queue.size() > (drive.pt_tvalid ? 1 : 0)) begin
        void'(point_queue.pop_back());
      end
      if (!drive.pt_tvalid) begin
        pt_loaded = 1'b0;
      end
      if (point_queue.size() > 0 && !point_queue[0].last) begin
        closing.data = random64();
        closing.user = 1'b0;
        closing.last = 1'b1;
        closing.gap = 0;
        point_queue.push_back(closing);
      end
    endfunction

    task pulse_core_reset(int edges);
      request_core_reset(1'b1);
      cycles(edges);
      request_core_reset(1'b0);
    endtask

    task pulse_lite_reset(int lite_cycles);
      request_lite_reset(1'b1);
      cycles(2 * lite_cycles);
      request_lite_reset(1'b0);
    endtask

    // end of every run

    task finish_run(bit expect_points);
      wait_quiet();
      cycles(WRITE_WINDOW + 10);
      if (point_records.size() != 0) begin
        fail("points still waiting for their feature writes at the end of the run");
      end
      if (expected_beats.size() != 0) begin
        fail($sformatf("%0d voxel stream beats never arrived", expected_beats.size()));
      end
      check_counters();
      if (expect_points && latency_count == 0) begin
        fail("no point latency was measured");
      end
    endtask

    task print_figures();
      int crossing_latency;
      crossing_latency = -1;
      if (crossing_checks > 0) begin
        for (int latency = 4; latency >= 1; latency--) begin
          if (crossing_match[latency]) begin
            crossing_latency = latency;
          end
        end
      end
      if (crossing_latency != 2) begin
        fail($sformatf("crossing latency %0d, expected 2", crossing_latency));
      end
      $display("FIGURE crossing_latency %0d", crossing_latency);
      if (latency_count > 0) begin
        $display("FIGURE latency_min %0d", latency_min);
        $display("FIGURE latency_max %0d", latency_max);
      end
      $display("points with a measured latency %0d, tiles opened %0d, voxel beats compared %0d, reads judged %0d",
               latency_count, tiles_opened, beats_compared, reads_judged);
      $display("drops over the run: range %0d, probe %0d, voxel %0d; discards %0d; beats lost to resets %0d",
               total_range_drops, total_probe_drops, total_voxel_drops, total_discards, beats_lost);
    endtask

    // runs

    task run_workload();
      point_list_t voxels;
      point_list_t points;
      voxel_point_t busy_voxel;

      start_block(1'b1);
      set_vox_ready(100);
      set_point_user(50);
      voxels = voxel_box(90, 100, 200, 4, 64, 8);
      busy_voxel = voxels[0];

      // half the points fall in one voxel, so its count saturates at 127
      for (int n = 0; n < 300; n++) begin
        voxel_point_t point;
        if (n % 2 == 0) begin
          point = busy_voxel;
          point.intensity = random_range(0, 255);
        end else if (n % 25 == 1) begin
          point = outside_point();
        end else begin
          point = voxels[random_range(0, voxels.size() - 1)];
          point.intensity = random_range(0, 255);
        end
        points.push_back(point);
      end

      set_measure_intervals(1'b1);
      queue_standard_tile(16'd1, points);
      finish_run(1'b1);

      if (interval_count != points.size() - 1 || interval_min != SLOT_CYCLES || interval_max != SLOT_CYCLES) begin
        fail($sformatf("accept spacing %0d to %0d over %0d intervals, expected %0d", interval_min, interval_max,
                       interval_count, SLOT_CYCLES));
      end
      $display("FIGURE lanes %0d", vfe_pkg::LANES);
      if (interval_count > 0) begin
        $display("FIGURE cycles_per_point %0d", (interval_sum + interval_count - 1) / interval_count);
      end
    endtask

    task run_tiles();
      point_list_t shared;
      point_list_t first;
      point_list_t second;
      point_list_t empty;
      voxel_point_t pooled;
      logic [47:0] moved_origin;

      start_block(1'b1);
      set_vox_ready(60);
      set_response_ready(70);
      set_point_user(50);
      shared = voxel_box(20, 500, 300, 10, 12, 4);

      // feature 0 is intensity[7:1]: 5 then 6 on one voxel, whose bitwise or would be 7
      pooled = shared[0];
      pooled.intensity = 10;
      first.push_back(pooled);
      pooled.intensity = 12;
      first.push_back(pooled);
      for (int n = 0; n < 26; n++) begin
        voxel_point_t point;
        point = shared[random_range(0, 14)];
        point.intensity = random_range(0, 255);
        first.push_back(point);
      end
      second = pick_points(shared[5:19], 30, 8);

      queue_standard_tile(16'd11, first, 0, 120, 0);
      queue_standard_tile(16'd12, second, 0, 120, 0);
      queue_standard_tile(16'd13, empty, 0, 0, 0);

      // same voxels under another origin give the same keys
      moved_origin = {16'hFF00, 16'hE100, 16'hE010};
      queue_tile(16'd14, moved_origin, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z,
                 pick_points(shared, 24, 10), 0, 60, 30);
      queue_standard_tile(16'd15, empty, 0, 0, 5);
      wait_quiet();

      if (model.merges_not_superset == 0) begin
        fail("bench: no max-pool merge outside the bitwise or was exercised");
      end
      check_registers();
      finish_run(1'b1);
    endtask

    task run_caps();
      point_list_t points;
      point_list_t keys;
      int home;

      start_block(1'b1, 1);
      set_vox_ready(80);
      set_point_user(50);

      // probe cap: twelve keys on one home, and four more on the slots after it
      home = random_range(20, 480);
      for (int n = 0; n < 12; n++) begin
        keys.push_back(voxel_with_home(home));
      end
      for (int n = 0; n < 4; n++) begin
        keys.push_back(voxel_with_home(home + 2 + n));
      end
      points = keys;
      for (int n = 0; n < 12; n++) begin
        voxel_point_t point;
        point = keys[random_range(0, keys.size() - 1)];
        point.intensity = random_range(0, 255);
        points.push_back(point);
      end
      queue_standard_tile(16'd21, points, 0, 4, 0);
      wait_quiet();

      // window wrap at slot 510 and a digit sum of all ones
      keys.delete();
      points.delete();
      keys.push_back(voxel_of_digits(25'h00001FF));
      keys.push_back(voxel_of_digits({7'd0, 9'd211, 9'd300}));
      for (int n = 0; n < 4; n++) begin
        keys.push_back(voxel_with_home(510));
      end
      keys.push_back(voxel_with_home(509));
      keys.push_back(voxel_with_home(509));
      keys.push_back(voxel_with_home(0));
      keys.push_back(voxel_with_home(1));
      keys.push_back(voxel_with_home(4));
      points = keys;
      for (int n = 0; n < 10; n++) begin
        voxel_point_t point;
        point = keys[random_range(0, keys.size() - 1)];
        point.intensity = random_range(0, 255);
        points.push_back(point);
      end
      queue_standard_tile(16'd22, points, 0, 4, 0);
      wait_quiet();

      // voxel cap: 256 voxels of a ground patch, then new voxels and points on old ones
      keys.delete();
      points.delete();
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          keys.push_back(voxel_at(32 + i, 64 + j, 3));
        end
      end
      shuffle_points(keys);
      points = keys;
      for (int n = 0; n < 60; n++) begin
        voxel_point_t point;
        if (n % 3 != 2) begin
          point = voxel_at(random_range(600, 700), random_range(600, 700), random_range(20, 31));
        end else begin
          point = keys[random_range(0, keys.size() - 1)];
          point.intensity = random_range(0, 255);
        end
        points.push_back(point);
      end
      queue_standard_tile(16'd23, points);
      wait_quiet();
      if (model.voxel_drops == 0) begin
        fail("bench: the voxel cap was not reached");
      end
      if (model.probe_drops == 0) begin
        fail("bench: the probe cap was not reached");
      end

      // shift corners with the saturating channels
      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, 5'd0, 5'd31);
      queue_standard_tile(16'd24, pick_points(voxel_box(6, 10, 10, 0, 8, 2), 10, 0));
      wait_quiet();
      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, 5'd31, 5'd0);
      queue_standard_tile(16'd25, pick_points(voxel_box(6, 10, 10, 0, 8, 2), 10, 0));
      wait_quiet();
      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, 5'd1, 5'd20);
      queue_standard_tile(16'd26, pick_points(voxel_box(6, 10, 10, 0, 8, 2), 10, 0));
      finish_run(1'b1);
    endtask

    task run_patches();
      point_list_t points;
      int longest_drain;

      start_block(1'b1);
      set_vox_ready(100);
      longest_drain = 0;

      for (int patch = 0; patch < 3; patch++) begin
        points.delete();
        for (int i = 0; i < 16; i++) begin
          for (int j = 0; j < 16; j++) begin
            case (patch)
              0: points.push_back(voxel_at(320 + i, 640 + j, 9));
              1: points.push_back(voxel_at(48 + i, 777, j));
              default: points.push_back(voxel_at(901, 512 + i, 16 + j));
            endcase
          end
        end
        shuffle_points(points);
        if (predict_voxels(STANDARD_ORIGIN, STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, points) != 256)
        begin
          fail($sformatf("patch %0d keeps fewer than 256 voxels in the model", patch));
        end
        queue_standard_tile(16'(31 + patch), points);
        wait_quiet();
        $display("patch %0d drained in %0d cycles after its last feature write", patch, drain_cycles);
        if (drain_cycles > longest_drain) begin
          longest_drain = drain_cycles;
        end
        if (drain_cycles > DRAIN_LIMIT) begin
          fail($sformatf("a full tile drained in %0d cycles, more than %0d", drain_cycles, DRAIN_LIMIT));
        end
      end
      $display("FIGURE drain_cycles %0d", longest_drain);
      finish_run(1'b1);
    endtask

    task run_core_reset();
      point_list_t set;
      point_list_t first;
      point_list_t third;
      longint slot_edge;
      int lost_before;

      start_block(1'b1);
      set_vox_ready(100);
      set = voxel_box(25, 200, 700, 20, 10, 4);
      first = pick_points(set, 40, 5);
      queue_standard_tile(16'd41, first);
      wait_tile_points(12);

      // the first reset edge falls on a slot, so the beat offered there is lost
      slot_edge = header_edge + 2 + SLOT_CYCLES * ((cycle + 3 - header_edge - 2) / SLOT_CYCLES + 1);
      while (cycle < slot_edge - 2) begin
        @(tick_event);
      end
      lost_before = beats_lost;
      request_core_reset(1'b1);
      cycles(12);
      if (beats_lost != lost_before + 1) begin
        fail("bench: no beat was offered at the first reset edge");
      end
      expect_status(0);
      csr_check(ADDR_POINTS);
      csr_read(ADDR_WIN_DATA);
      if (read_resp !== RESP_SLVERR) begin
        fail("window read during rst_n not refused");
      end
      while (cycle < slot_edge + 39) begin
        @(tick_event);
      end
      request_core_reset(1'b0);

      // the rest of the tile is discarded, then the same keys again
      wait_quiet();
      csr_check(ADDR_CTRL);
      check_counters();
      queue_standard_tile(16'd42, first);
      wait_quiet();

      // a one-cycle reset in the middle of a drain
      third = pick_points(voxel_box(60, 40, 40, 0, 16, 8), 70, 0);
      queue_standard_tile(16'd43, third);
      wait_state(CORE_DRAIN);
      set_vox_ready(15);
      wait_drain_beats(40);
      pulse_core_reset(1);
      set_vox_ready(100);
      cycles(40);
      csr_read(ADDR_WIN_DATA);
      if (read_resp !== RESP_SLVERR) begin
        fail("window read during the hash clear not refused");
      end
      wait_quiet();
      queue_standard_tile(16'd44, pick_points(third, 50, 0));

      // and one while idle
      wait_quiet();
      cycles(50);
      pulse_core_reset(3);
      queue_standard_tile(16'd45, pick_points(third, 20, 10));
      finish_run(1'b1);
    endtask

    task run_lite_reset();
      point_list_t set;
      logic [15:0] pitch_x;
      logic [15:0] pitch_y;
      logic [15:0] pitch_z;
      logic [9:0] target;
      int id;

      start_block(1'b1);
      set_vox_ready(70);
      set = voxel_box(30, 700, 100, 5, 12, 6);
      queue_standard_tile(16'd51, pick_points(set, 40, 5), 0, 40);
      wait_tile_points(10);

      // a stalled read and a half-sent write are cut off by the reset
      set_response_ready(0);
      fork
        csr_read(ADDR_POINTS);
        csr_write(ADDR_PITCH_X, 32'h1234, 4'hF, 0, 60);
      join_none
      cycles(16);
      request_lite_reset(1'b1);
      cycles(8);
      set_response_ready(60);

      // an access in the first cycle after the reset ends
      request_lite_reset(1'b0);
      csr_check(ADDR_CTRL);
      if (read_data !== 32'd0) begin
        fail("CTRL not cleared by lite_rst_n");
      end
      check_registers();

      // the next tile waits with enable 0 until it is configured again
      pitch_x = 16'h0800;
      pitch_y = 16'h0C00;
      pitch_z = 16'h1000;
      queue_tile(16'd52, {16'hFE00, 16'hC000, 16'hC000}, pitch_x, pitch_y, pitch_z,
                 pick_points(voxel_box(30, 300, 300, 8, 20, 6), 30, 5), 0, 20, 0);
      wait_state(CORE_IDLE);
      cycles(400);
      if (core_state != CORE_IDLE || tiles_opened != 1) begin
        fail("a tile was accepted with enable 0 after lite_rst_n");
      end
      expect_status(3);
      check_counters();
      configure(pitch_x, pitch_y, pitch_z, 5'd11, 5'd13);
      set_enable(1'b1);
      wait_quiet();

      // a window write cut off by lite_rst_n leaves its word old or new
      target = {1'b1, 6'd7, 3'd2};
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_write(ADDR_WIN_DATA, 32'h00C0FFEE);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      start_write(ADDR_WIN_DATA, 32'hC0FFEE11, 4'hF, 0, 0, id);
      while (!write_taken(id)) begin
        @(tick_event);
      end
      request_lite_reset(1'b1);
      cycles(6);
      request_lite_reset(1'b0);
      finish_write(id);
      if (!write_abandoned) begin
        fail("a window write was answered across lite_rst_n");
      end
      cycles(4);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_check(ADDR_WIN_DATA);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_write(ADDR_WIN_DATA, 32'h5A5A0001);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_check(ADDR_WIN_DATA);

      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, STANDARD_SHIFT, STANDARD_SHIFT);
      set_enable(1'b1);
      queue_standard_tile(16'd53, pick_points(set, 20, 5), 0, 10);
      finish_run(1'b1);
    endtask

    task run_window();
      logic [9:0] target;
      int id;
      logic [31:0] value;

      start_block(1'b1);
      set_response_ready(50);
      read_back_weights(12);

      // byte strobes, on an unused row and on a row in use
      target = {1'b1, 6'd7, 3'd3};
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_write(ADDR_WIN_DATA, 32'h11223344);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_write(ADDR_WIN_DATA, 32'hAABBCCDD, 4'b0101);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_check(ADDR_WIN_DATA);
      if (read_data !== 32'h11BB33DD) begin
        fail("window byte strobes not honoured");
      end
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b0, 6'd5, 3'd2});
      csr_write(ADDR_WIN_DATA, 32'h7F000000, 4'b1000);
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b1, 6'd12, 3'd1});
      csr_write(ADDR_WIN_DATA, 32'h00000123, 4'b0011);

      // the address wraps from 511 to 0 and keeps its memory bit
      csr_write(ADDR_WIN_ADDR, 32'h3FF);
      csr_write(ADDR_WIN_DATA, 32'hFEEDF00D);
      csr_check(ADDR_WIN_ADDR);
      csr_write(ADDR_WIN_ADDR, 32'hFFFFFFFF);
      csr_check(ADDR_WIN_ADDR);
      csr_check(ADDR_WIN_DATA);
      csr_check(ADDR_WIN_ADDR);
      csr_write(ADDR_WIN_ADDR, 32'h1FF);
      csr_check(ADDR_WIN_DATA);
      csr_check(ADDR_WIN_ADDR);
      read_back_weights(4);

      // unmapped and read-only addresses
      csr_check(12'h018);
      csr_check(12'h03C);
      csr_check(12'h048);
      csr_check(12'h7FC);
      csr_check(12'hFFC);
      csr_write(12'h018, 32'hFFFFFFFF);
      csr_write(12'hFFC, 32'h12345678);
      csr_write(ADDR_STATUS, 32'hFFFFFFFF);
      csr_write(ADDR_POINTS, 32'h12345678);
      csr_write(ADDR_TILES, 32'h12345678);
      csr_check(12'h018);
      expect_status(3);
      check_counters();

      // back to back, with the next address offered while a response is stalled
      set_response_ready(25);
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b0, 6'd9, 3'd0});
      burst_reads('{ADDR_WIN_DATA, ADDR_WIN_DATA, ADDR_WIN_DATA, ADDR_WIN_DATA});
      burst_writes('{ADDR_PITCH_Z, ADDR_SHIFT, ADDR_PITCH_Y}, '{32'h0000ABCD, 32'h00000A05, 32'h00001357});
      burst_reads('{ADDR_PITCH_Z, ADDR_STATUS, ADDR_SHIFT, ADDR_CTRL, ADDR_PITCH_Y, ADDR_TILES});
      set_response_ready(50);

      // register strobes, and address and data in either order
      csr_write(ADDR_PITCH_X, 32'hFFFF5678, 4'b0001);
      csr_check(ADDR_PITCH_X);
      csr_write(ADDR_PITCH_X, 32'h00009A00, 4'b0010, 5, 0);
      csr_check(ADDR_PITCH_X);
      csr_write(ADDR_SHIFT, 32'h00001F00, 4'b0010, 0, 5);
      csr_check(ADDR_SHIFT);
      csr_write(ADDR_CTRL, 32'h00000000, 4'b0000);
      csr_check(ADDR_CTRL);
      csr_write(ADDR_WIN_ADDR, 32'h000003FF, 4'b0010);
      csr_check(ADDR_WIN_ADDR);
      csr_write(ADDR_WIN_ADDR, 32'h000000AA, 4'b0001);
      csr_check(ADDR_WIN_ADDR);
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b1, 6'd40, 3'd0}, 4'hF, 7, 0);
      csr_write(ADDR_WIN_DATA, 32'h31415926, 4'hF, 0, 7);
      csr_write(ADDR_WIN_DATA, 32'h27182818, 4'hF, 7, 0);
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b1, 6'd40, 3'd0});
      csr_check(ADDR_WIN_DATA);
      csr_check(ADDR_WIN_DATA);

      // a write and a read of one register presented in the same cycle
      set_response_ready(100);
      fork
        csr_write(ADDR_PITCH_Y, 32'h00004321);
        csr_read(ADDR_PITCH_Y);
      join
      if (read_edge >= write_edge && read_data !== 32'h4321) begin
        fail("a read beside a write of PITCH_Y returned the old value");
      end
      $display("PITCH_Y write taken at edge %0d, read at edge %0d", write_edge, read_edge);
      fork
        csr_write(ADDR_WIN_ADDR, {22'd0, 1'b1, 6'd41, 3'd5});
        csr_read(ADDR_WIN_ADDR);
      join
      $display("WIN_ADDR write taken at edge %0d, read at edge %0d", write_edge, read_edge);
      csr_write(ADDR_WIN_DATA, 32'h01234567);
      csr_write(ADDR_WIN_DATA, 32'h89ABCDEF);
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b1, 6'd41, 3'd5});
      fork
        csr_write(ADDR_WIN_DATA, 32'h0BADCAFE);
        csr_read(ADDR_WIN_DATA);
      join
      $display("WIN_DATA write taken at edge %0d, read at edge %0d, read %h", write_edge, read_edge, read_data);
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b1, 6'd41, 3'd5});
      csr_check(ADDR_WIN_DATA);
      csr_check(ADDR_WIN_DATA);
      set_response_ready(50);
      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, STANDARD_SHIFT, STANDARD_SHIFT);

      // refused while a tile is open and while it drains
      csr_write(ADDR_WIN_ADDR, {22'd0, 1'b0, 6'd3, 3'd3});
      queue_standard_tile(16'd61, pick_points(voxel_box(30, 0, 0, 0, 16, 4), 12, 0), 100, 160);
      wait_tile_points(3);
      csr_write(ADDR_WIN_DATA, 32'hDEADBEEF);
      if (write_resp !== RESP_SLVERR) begin
        fail("window write accepted while a tile is open");
      end
      csr_read(ADDR_WIN_DATA);
      if (read_resp !== RESP_SLVERR) begin
        fail("window read accepted while a tile is open");
      end
      csr_check(ADDR_WIN_ADDR);
      expect_status(5);
      set_vox_ready(5);
      wait_drain_beats(3);
      csr_read(ADDR_WIN_DATA);
      if (read_resp !== RESP_SLVERR) begin
        fail("window read accepted while a tile drains");
      end
      expect_status(9);
      set_vox_ready(100);
      wait_quiet();
      csr_check(ADDR_WIN_DATA);

      // refused while rst_n is low and while the hash table is cleared
      request_core_reset(1'b1);
      cycles(10);
      csr_read(ADDR_WIN_DATA);
      if (read_resp !== RESP_SLVERR) begin
        fail("window read accepted while rst_n is low");
      end
      request_core_reset(1'b0);
      cycles(10);
      csr_write(ADDR_WIN_DATA, 32'h0);
      if (write_resp !== RESP_SLVERR) begin
        fail("window write accepted during the hash clear");
      end
      csr_check(ADDR_WIN_ADDR);
      wait_quiet();

      // rst_n one cycle after the write is taken
      target = {1'b1, 6'd7, 3'd0};
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_write(ADDR_WIN_DATA, 32'h0000F00D);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      start_write(ADDR_WIN_DATA, 32'h600DF00D, 4'hF, 0, 0, id);
      while (!write_taken(id)) begin
        @(tick_event);
      end
      pulse_core_reset(1);
      finish_write(id);
      if (write_resp !== RESP_SLVERR) begin
        fail("window write not refused when rst_n arrived during it");
      end
      if (!window_uncertain) begin
        fail("bench: interrupted window write not tracked");
      end
      wait_quiet();
      csr_check(ADDR_WIN_ADDR);
      csr_write(ADDR_WIN_ADDR, {22'd0, target});
      csr_check(ADDR_WIN_DATA);

      // rst_n later in the access, once the request may have reached the core
      for (int delay = 2; delay <= 16; delay += 2) begin
        csr_write(ADDR_WIN_ADDR, {22'd0, target});
        csr_write(ADDR_WIN_DATA, 32'(delay));
        csr_write(ADDR_WIN_ADDR, {22'd0, target});
        if (delay % 4 == 0) begin
          start_read(ADDR_WIN_DATA, 0, id);
          while (!read_taken(id)) begin
            @(tick_event);
          end
          cycles(delay);
          pulse_core_reset(1);
          finish_read(id);
          $display("window read with rst_n %0d cycles after its address: response %0d", delay, read_resp);
        end else begin
          start_write(ADDR_WIN_DATA, 32'hA5A50000 | 32'(delay), 4'hF, 0, 0, id);
          while (!write_taken(id)) begin
            @(tick_event);
          end
          cycles(delay);
          pulse_core_reset(1);
          finish_write(id);
          $display("window write with rst_n %0d cycles after its data: response %0d", delay, write_resp);
        end
        wait_quiet();
        csr_write(ADDR_WIN_ADDR, {22'd0, target});
        csr_check(ADDR_WIN_DATA);
      end

      // the weights as changed above
      queue_standard_tile(16'd62, pick_points(voxel_box(20, 900, 900, 25, 16, 4), 25, 0), 0, 10);
      finish_run(1'b1);
    endtask

    task run_enable();
      point_list_t set;
      logic [15:0] pitch_x;
      logic [15:0] pitch_y;
      logic [15:0] pitch_z;
      logic [47:0] origin;

      start_block(1'b0);
      set_point_user(50);
      set = voxel_box(25, 128, 256, 12, 16, 4);

      // nothing is taken while enable is 0
      queue_strays(2);
      queue_standard_tile(16'd71, pick_points(set, 20, 5), 0, 8);
      cycles(400);
      if (tiles_opened != 0 || point_queue.size() != 23) begin
        fail("beats accepted with enable 0");
      end
      expect_status(3);
      set_enable(1'b1);
      wait_tile(1, 5);

      // a new configuration during the tile applies from the next header
      pitch_x = 16'h0A00;
      pitch_y = 16'h1800;
      pitch_z = 16'h3000;
      origin = {16'hFFC0, 16'hF000, 16'hE800};
      configure(pitch_x, pitch_y, pitch_z, 5'd10, 5'd14);
      expect_status(5);
      queue_tile(16'd72, origin, pitch_x, pitch_y, pitch_z, pick_points(voxel_box(25, 30, 60, 2, 16, 4), 20, 5), 0,
                 8);
      wait_tile(2, 5);

      // enable 0 during a tile lets it finish, then holds the next one
      set_enable(1'b0);
      queue_strays(1);
      queue_tile(16'd73, origin, pitch_x, pitch_y, pitch_z, pick_points(set, 10, 0), 0, 8);
      wait_state(CORE_IDLE);
      cycles(400);
      if (tiles_opened != 2) begin
        fail("a tile was accepted after enable was cleared");
      end
      expect_status(3);
      check_counters();
      set_enable(1'b1);
      wait_quiet();

      configure(STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z, 5'd9, 5'd15);
      queue_strays(3);
      queue_standard_tile(16'd74, pick_points(set, 10, 0), 0, 8);
      finish_run(1'b1);
    endtask

    // one tile of random shape under the configuration in force
    task random_tile(logic [15:0] number);
      point_list_t set;
      logic [47:0] origin;
      int count;
      int gap_high;

      origin = {16'(random_range(-2000, 2000)), 16'(random_range(-17384, -15384)),
                16'(random_range(-17384, -15384))};
      if (random_chance(20)) begin
        count = 0;
      end else begin
        count = random_range(1, 30);
      end
      set = voxel_box(random_range(1, 24), random_range(0, 960), random_range(0, 960), random_range(0, 24), 60, 8);
      gap_high = random_chance(50) ? 0 : random_range(1, 150);
      set_vox_ready(random_chance(50) ? 100 : random_range(10, 90));
      if (random_chance(30)) begin
        queue_strays(random_range(1, 3));
      end
      queue_tile(number, origin, model.pitch_x, model.pitch_y, model.pitch_z,
                 pick_points(set, count, random_range(0, 15)), 0, gap_high, random_range(0, 20));
    endtask

    task random_configuration();
      configure(16'(random_range(2048, 65535)), 16'(random_range(2048, 65535)), 16'(random_range(1024, 65535)),
                5'(random_range(8, 16)), 5'(random_range(8, 16)));
    endtask

    task run_random();
      int target;

      start_block(1'b1, 2);
      set_response_ready(70);

      for (int step = 0; step < 16; step++) begin
        int action;
        action = random_range(0, 9);
        $display("random step %0d: action %0d at cycle %0d", step, action, cycle);
        case (action)
          0, 1, 2: begin
            random_tile(16'(100 + step));
          end
          3: begin
            wait_quiet();
            random_configuration();
            random_tile(16'(100 + step));
          end
          4: begin
            wait_quiet();
            for (int n = 0; n < random_range(1, 6); n++) begin
              logic [9:0] address;
              address = random_chance(50) ? {1'b0, 6'(random_range(0, 63)), 3'(random_range(0, 7))} :
                                            {1'b1, 6'(random_range(8, 31)), 3'(random_range(0, 7))};
              csr_write(ADDR_WIN_ADDR, {22'd0, address});
              if (random_chance(50)) begin
                csr_write(ADDR_WIN_DATA, 32'(random64()), 4'(random_range(1, 15)));
              end else begin
                csr_check(ADDR_WIN_DATA);
              end
            end
          end
          5: begin
            random_tile(16'(100 + step));
            cycles(random_range(0, 3000));
            if (random_chance(50)) begin
              flush_points();
            end
            pulse_core_reset(random_range(1, 20));
            wait_quiet();
          end
          6: begin
            // no header may wait while the registers reset, or its configuration would be a race
            wait_quiet();
            target = tiles_opened + 1;
            random_tile(16'(100 + step));
            wait_tile(target, 1, 8000);
            if (core_state == CORE_TILE) begin
              cycles(random_range(0, 1500));
            end
            pulse_lite_reset(random_range(1, 6));
            wait_state(CORE_IDLE);
            flush_points();
            cycles(20);
            if (drive.pt_tvalid) begin
              random_configuration();
              set_enable(1'b1);
            end
            wait_quiet();
            if (window_uncertain) begin
              csr_write(ADDR_WIN_ADDR, {22'd0, uncertain_address});
              csr_check(ADDR_WIN_DATA);
            end
            random_configuration();
            set_enable(1'b1);
          end
          7: begin
            wait_quiet();
            set_enable(1'b0);
            random_tile(16'(100 + step));
            cycles(random_range(10, 200));
            expect_status(3);
            set_enable(1'b1);
          end
          8: begin
            random_tile(16'(100 + step));
            if (pt_loaded || point_queue.size() > 1) begin
              cycles(random_range(0, 400));
              if (core_state == CORE_TILE && point_queue.size() > 3) begin
                csr_write(ADDR_WIN_DATA, 32'(random64()));
              end
            end
          end
          default: begin
            set_response_ready(random_range(10, 100));
            burst_reads('{ADDR_STATUS, ADDR_POINTS, ADDR_TILES, ADDR_CTRL, ADDR_PITCH_Z, ADDR_RANGE_DROPS}, 1'b0);
            set_response_ready(70);
          end
        endcase
      end
      wait_quiet();
      if (window_uncertain) begin
        csr_write(ADDR_WIN_ADDR, {22'd0, uncertain_address});
        csr_check(ADDR_WIN_DATA);
      end
      random_tile(16'd200);
      finish_run(1'b0);
    endtask

    task run(string name, int seed);
      test_name = name;
      stimulus_state ^= mix(64'(seed));
      noise_state ^= mix(64'(seed) + 64'd77);
      $display("run %s seed %0d", test_name, seed);

      case (test_name)
        "workload": run_workload();
        "tiles": run_tiles();
        "caps": run_caps();
        "patches": run_patches();
        "core_reset": run_core_reset();
        "lite_reset": run_lite_reset();
        "window": run_window();
        "enable": run_enable();
        "random": run_random();
        default: fail($sformatf("unknown run %s", test_name));
      endcase

      print_figures();
      if (errors != 0) begin
        finish_failed();
      end
      $display("run %s ended at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
