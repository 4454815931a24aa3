package trc_model_pkg;

  localparam int PORTS = 4;
  localparam int VCS = 8;
  localparam int PAIRS = PORTS * VCS;
  localparam int ROWS = 4;
  localparam int INDEX_BITS = 9;
  localparam int ENTRIES = 1 << INDEX_BITS;
  localparam int HH_ENTRIES = 18;
  localparam int COUNT_MAX = 32767;
  localparam int LOG_DEPTH = 256;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_EPOCH_LENGTH = 16'h0004;
  localparam logic [15:0] ADDR_EPOCH_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_TIME_LO = 16'h000C;
  localparam logic [15:0] ADDR_TIME_HI = 16'h0010;
  localparam logic [15:0] ADDR_ROOT_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_ROOT_FLAGS = 16'h0018;
  localparam logic [15:0] ADDR_LOG_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_LOG_INDEX = 16'h0020;
  localparam logic [15:0] ADDR_LOG_LO = 16'h0024;
  localparam logic [15:0] ADDR_LOG_HI = 16'h0028;
  localparam logic [15:0] ADDR_EXPORT_LEVEL = 16'h002C;
  localparam logic [15:0] ADDR_EXPORT_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_EXPORT_PEAK = 16'h0034;

  localparam logic [9:0] CFG_SAMPLE_INTERVAL = 10'h000;
  localparam logic [9:0] CFG_ADMIT_THRESHOLD = 10'h001;
  localparam logic [9:0] CFG_OCC_THRESHOLD = 10'h002;
  localparam logic [9:0] CFG_FILTER_CYCLES = 10'h003;
  localparam logic [9:0] CFG_FLIT_COUNT = 10'h004;
  localparam logic [9:0] CFG_SAMPLE_COUNT = 10'h005;
  localparam logic [9:0] CFG_DROP_COUNT = 10'h006;
  localparam logic [9:0] CFG_VC_STATUS = 10'h007;
  localparam logic [9:0] CFG_HH_BASE = 10'h100;

  localparam logic [31:0] ID_VALUE = 32'h5452_4320;

  // edges from rst_n sampled low to reset at each level
  localparam int TOP_RESET_DELAY = 3;
  localparam int SLICE_RESET_DELAY = 5;

  // a header sampled at edge t carries the timestamp of cycle t-2
  localparam int TIME_DELAY = 2;

  // a header sampled at edge t updates the heavy-hitter table at edge t+6
  localparam int HEAVY_DELAY = 6;

  // The root step at edge e takes the slice state held in cycle e-2. The model's slice
  // state after edge e is what the slice holds in cycle e+1, hence three edges back.
  localparam int ROOT_DELAY = 3;

  // register transfer steps after the core's accept edge
  localparam int TOP_WRITE_EDGE = 1;
  localparam int SLICE_WRITE_EDGE = 2;
  localparam int ACK_EDGE = 4;

  function automatic logic [15:0] slice_address(int port, logic [9:0] register);
    return 16'h4000 + 16'(port) * 16'h1000 + {4'h0, register, 2'b00};
  endfunction

  function automatic int unsigned at_least(int unsigned value, int unsigned floor);
    return (value < floor) ? floor : value;
  endfunction

  typedef struct {
    logic [31:0] time_now;
    logic [63:0] key;
    logic [1:0]  slice_id;
    logic [2:0]  vc;
    logic [5:0]  occupancy;
    logic [14:0] estimate;
    logic        epoch;
    logic [4:0]  sequence_number;
  } record_t;

  function automatic logic [127:0] pack_record(record_t record);
    return {record.time_now, record.key, record.slice_id, record.vc, record.occupancy,
            record.estimate, record.epoch, record.sequence_number};
  endfunction

  function automatic record_t unpack_record(logic [127:0] bits);
    record_t record;
    record.time_now = bits[127:96];
    record.key = bits[95:32];
    record.slice_id = bits[31:30];
    record.vc = bits[29:27];
    record.occupancy = bits[26:21];
    record.estimate = bits[20:6];
    record.epoch = bits[5];
    record.sequence_number = bits[4:0];
    return record;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("time %0d key %h port %0d vc %0d occ %0d est %0d ep %0d seq %0d",
                     record.time_now, record.key, record.slice_id, record.vc, record.occupancy,
                     record.estimate, record.epoch, record.sequence_number);
  endfunction

  typedef struct {
    logic [47:0] timestamp;
    logic [4:0]  pair;
    logic        state;
  } log_entry_t;

  function automatic logic [63:0] pack_log(log_entry_t entry);
    return {entry.timestamp, entry.pair, entry.state, 10'b0};
  endfunction

  class trc_hash;
    logic [63:0] matrix [ROWS][INDEX_BITS];

    // 32-bit xorshift per row, seeded with 0x9E3779B9 times (row + 1)
    function new();
      logic [31:0] state;
      for (int row = 0; row < ROWS; row++) begin
        state = 32'h9E37_79B9 * (row + 1);
        for (int key_bit = 0; key_bit < 64; key_bit++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++)
            matrix[row][bit_index][key_bit] = state[bit_index];
        end
      end
    endfunction

    function logic [INDEX_BITS-1:0] index(int row, logic [63:0] key);
      logic [INDEX_BITS-1:0] result;
      for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++)
        result[bit_index] = ^(key & matrix[row][bit_index]);
      return result;
    endfunction

    // A key whose index bits under care match target in each row, with the other key
    // bits from fill. Only 32 of the 36 index bits are independent, so solved reports
    // whether the pattern exists.
    bit solved;

    function logic [63:0] key_for(logic [INDEX_BITS-1:0] target [ROWS],
                                  logic [INDEX_BITS-1:0] care [ROWS], logic [63:0] fill);
      localparam int EQUATIONS = ROWS * INDEX_BITS;
      logic [63:0] rows [EQUATIONS];
      bit          right [EQUATIONS];
      int          pivot [EQUATIONS];
      logic [63:0] key;
      int          count;
      int          rank;

      count = 0;
      for (int row = 0; row < ROWS; row++)
        for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++)
          if (care[row][bit_index]) begin
            rows[count] = matrix[row][bit_index];
            right[count] = target[row][bit_index];
            count++;
          end

      // reduced row echelon form over GF(2)
      rank = 0;
      for (int column = 0; column < 64 && rank < count; column++) begin
        int found;
        logic [63:0] swap_row;
        bit swap_right;
        found = -1;
        for (int r = rank; r < count; r++)
          if (rows[r][column]) begin
            found = r;
            break;
          end
        if (found < 0)
          continue;
        swap_row = rows[found];
        rows[found] = rows[rank];
        rows[rank] = swap_row;
        swap_right = right[found];
        right[found] = right[rank];
        right[rank] = swap_right;
        for (int r = 0; r < count; r++)
          if (r != rank && rows[r][column]) begin
            rows[r] = rows[r] ^ rows[rank];
            right[r] = right[r] ^ right[rank];
          end
        pivot[rank] = column;
        rank++;
      end
      solved = 1;
      for (int r = rank; r < count; r++)
        if (right[r])
          solved = 0;

      key = fill;
      for (int r = 0; r < rank; r++)
        key[pivot[r]] = 0;
      for (int r = 0; r < rank; r++)
        key[pivot[r]] = right[r] ^ (^(rows[r] & key));
      return key;
    endfunction
  endclass

  class trc_sketch;
    longint epoch_number;
    int unsigned count [ROWS][ENTRIES];

    function new();
      clear();
    endfunction

    function void clear();
      epoch_number = -1;
      foreach (count[row, entry])
        count[row][entry] = 0;
    endfunction

    function int unsigned update(trc_hash hash, longint epoch, logic [63:0] key);
      int unsigned estimate;
      if (epoch != epoch_number) begin
        clear();
        epoch_number = epoch;
      end
      estimate = COUNT_MAX;
      for (int row = 0; row < ROWS; row++) begin
        int unsigned entry;
        entry = hash.index(row, key);
        if (count[row][entry] < COUNT_MAX)
          count[row][entry]++;
        if (count[row][entry] < estimate)
          estimate = count[row][entry];
      end
      return estimate;
    endfunction
  endclass

  class trc_heavy;
    bit          valid [HH_ENTRIES];
    bit          epoch [HH_ENTRIES];
    logic [63:0] key [HH_ENTRIES];
    int unsigned count [HH_ENTRIES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < HH_ENTRIES; i++) begin
        valid[i] = 0;
        epoch[i] = 0;
        key[i] = '0;
        count[i] = 0;
      end
    endfunction

    // returns the entry written, or -1
    function int update(logic [63:0] flit_key, int unsigned estimate, bit flit_epoch,
                        int unsigned admit_threshold);
      int victim;
      for (int i = 0; i < HH_ENTRIES; i++) begin
        if (valid[i] && key[i] == flit_key) begin
          count[i] = estimate;
          epoch[i] = flit_epoch;
          return i;
        end
      end
      if (estimate < admit_threshold)
        return -1;
      for (int i = 0; i < HH_ENTRIES; i++) begin
        if (!valid[i] || epoch[i] != flit_epoch) begin
          write(i, flit_key, estimate, flit_epoch);
          return i;
        end
      end
      victim = 0;
      for (int i = 1; i < HH_ENTRIES; i++)
        if (count[i] < count[victim])
          victim = i;
      if (count[victim] < estimate) begin
        write(victim, flit_key, estimate, flit_epoch);
        return victim;
      end
      return -1;
    endfunction

    function void write(int i, logic [63:0] flit_key, int unsigned estimate, bit flit_epoch);
      valid[i] = 1;
      epoch[i] = flit_epoch;
      key[i] = flit_key;
      count[i] = estimate;
    endfunction

    function void roll(bit new_epoch, int updated);
      for (int i = 0; i < HH_ENTRIES; i++)
        if (valid[i] && epoch[i] == new_epoch && i != updated)
          valid[i] = 0;
    endfunction

    function logic [31:0] word0(int i);
      return {valid[i], epoch[i], 15'b0, 15'(count[i])};
    endfunction

    function int find(logic [63:0] flit_key);
      for (int i = 0; i < HH_ENTRIES; i++)
        if (valid[i] && key[i] == flit_key)
          return i;
      return -1;
    endfunction
  endclass

  // consecutive-cycle filter used by the VC monitor and the root detector
  class trc_filter;
    bit          state;
    int unsigned run;

    function new();
      clear();
    endfunction

    function void clear();
      state = 0;
      run = 0;
    endfunction

    // returns 1 when the state changes
    function bit step(bit raw, int unsigned length);
      if (raw == state) begin
        run = 0;
        return 0;
      end
      if (run + 1 >= length) begin
        state = raw;
        run = 0;
        return 1;
      end
      run++;
      return 0;
    endfunction
  endclass

  typedef struct {
    logic        valid;
    logic [63:0] key;
    logic [2:0]  vc;
    logic [5:0]  occupancy;
    int unsigned estimate;
    logic        epoch;
  } heavy_job_t;

  typedef struct {
    bit          valid;
    logic [9:0]  register;
    logic [31:0] data;
  } slice_write_t;

  class trc_slice_model;
    int          port;
    trc_hash     hash;
    trc_sketch   sketch;
    trc_heavy    heavy;
    trc_filter   backed_up [VCS];
    trc_filter   stalled [VCS];

    int unsigned sample_interval;
    int unsigned admit_threshold;
    int unsigned occ_threshold;
    int unsigned filter_cycles;

    int unsigned flit_count;
    int unsigned sample_count;
    int unsigned running;

    logic [95:0] holding;
    heavy_job_t  heavy_pipe [HEAVY_DELAY];
    bit          epoch_history [2];
    bit          started;
    record_t     records [$];

    function new(int port_index, trc_hash shared_hash);
      port = port_index;
      hash = shared_hash;
      sketch = new();
      heavy = new();
      for (int v = 0; v < VCS; v++) begin
        backed_up[v] = new();
        stalled[v] = new();
      end
      reset();
    endfunction

    function void reset();
      sketch.clear();
      heavy.clear();
      for (int v = 0; v < VCS; v++) begin
        backed_up[v].clear();
        stalled[v].clear();
      end
      sample_interval = 1024;
      admit_threshold = 64;
      occ_threshold = 48;
      filter_cycles = 32;
      flit_count = 0;
      sample_count = 0;
      running = 0;
      holding = '0;
      for (int i = 0; i < HEAVY_DELAY; i++)
        heavy_pipe[i].valid = 0;
      epoch_history[0] = 0;
      epoch_history[1] = 0;
      started = 0;
      records.delete();
    endfunction

    // one edge out of reset: the table update of the header six edges back, then
    // the header and VC status sampled at this edge with the time the slice holds
    function void capture(logic valid, logic [95:0] desc, logic [47:0] occupancy, logic [7:0] stall,
                          logic [31:0] time_now, longint epoch_number, slice_write_t pending);
      heavy_job_t job;
      bit epoch_bit;
      bit roll;
      int updated;

      epoch_bit = epoch_number[0];
      roll = started && epoch_history[0] != epoch_history[1];

      // table update and roll clear at this edge
      job = heavy_pipe[HEAVY_DELAY-1];
      for (int i = HEAVY_DELAY - 1; i > 0; i--)
        heavy_pipe[i] = heavy_pipe[i-1];
      updated = -1;
      if (job.valid)
        updated = heavy.update(job.key, job.estimate, job.epoch, admit_threshold);
      if (roll)
        heavy.roll(epoch_history[0], updated);

      // register write loaded at this edge
      if (pending.valid)
        write(pending.register, pending.data);

      // header sampled at this edge
      heavy_pipe[0].valid = 0;
      if (valid) begin
        heavy_job_t entry;
        entry.valid = 1;
        entry.key = desc[63:0];
        entry.vc = desc[66:64];
        entry.occupancy = occupancy[6*desc[66:64] +: 6];
        entry.epoch = epoch_bit;
        entry.estimate = sketch.update(hash, epoch_number, entry.key);
        heavy_pipe[0] = entry;
        flit_count++;
        if (running >= at_least(sample_interval, 16) - 1) begin
          record_t record;
          running = 0;
          record.time_now = time_now;
          record.key = entry.key;
          record.slice_id = 2'(port);
          record.vc = entry.vc;
          record.occupancy = entry.occupancy;
          record.estimate = 15'(entry.estimate);
          record.epoch = epoch_bit;
          record.sequence_number = 5'(sample_count);
          records.push_back(record);
          sample_count++;
        end else begin
          running++;
        end
      end

      // VC filters on the status sampled at this edge
      for (int v = 0; v < VCS; v++) begin
        void'(backed_up[v].step(occupancy[6*v +: 6] >= occ_threshold, at_least(filter_cycles, 1)));
        void'(stalled[v].step(stall[v], at_least(filter_cycles, 1)));
      end

      epoch_history[1] = started ? epoch_history[0] : epoch_bit;
      epoch_history[0] = epoch_bit;
      started = 1;
    endfunction

    function logic [7:0] backed_up_bits();
      logic [7:0] bits;
      for (int v = 0; v < VCS; v++)
        bits[v] = backed_up[v].state;
      return bits;
    endfunction

    function logic [7:0] stalled_bits();
      logic [7:0] bits;
      for (int v = 0; v < VCS; v++)
        bits[v] = stalled[v].state;
      return bits;
    endfunction

    function logic [7:0] root_condition();
      return backed_up_bits() & ~stalled_bits();
    endfunction

    function void write(logic [9:0] register, logic [31:0] data);
      case (register)
        CFG_SAMPLE_INTERVAL: sample_interval = data[15:0];
        CFG_ADMIT_THRESHOLD: admit_threshold = data[14:0];
        CFG_OCC_THRESHOLD: occ_threshold = data[5:0];
        CFG_FILTER_CYCLES: filter_cycles = data[15:0];
        default: ;
      endcase
    endfunction

    function bit is_heavy(logic [9:0] register);
      return register >= CFG_HH_BASE && register < CFG_HH_BASE + 4 * HH_ENTRIES;
    endfunction

    // counters and status as read in the cycle after the accept edge
    function logic [31:0] read_counters(logic [9:0] register);
      case (register)
        CFG_FLIT_COUNT: return flit_count;
        CFG_SAMPLE_COUNT: return sample_count;
        CFG_VC_STATUS: return {16'b0, stalled_bits(), backed_up_bits()};
        default: return 0;
      endcase
    endfunction

    // configuration and heavy-hitter words, after the table update of the same edge
    function logic [31:0] read_table(logic [9:0] register);
      int i;
      case (register)
        CFG_SAMPLE_INTERVAL: return at_least(sample_interval, 16);
        CFG_ADMIT_THRESHOLD: return admit_threshold;
        CFG_OCC_THRESHOLD: return occ_threshold;
        CFG_FILTER_CYCLES: return at_least(filter_cycles, 1);
        default: ;
      endcase
      if (!is_heavy(register))
        return 0;
      i = (register - CFG_HH_BASE) >> 2;
      case (register[1:0])
        2'd0: begin
          holding = {heavy.word0(i), heavy.key[i]};
          return heavy.word0(i);
        end
        2'd1: return holding[31:0];
        2'd2: return holding[63:32];
        default: return 0;
      endcase
    endfunction
  endclass

  class trc_event_log;
    bit          pending [PAIRS];
    bit          pending_state [PAIRS];
    int unsigned pointer;
    log_entry_t  entries [LOG_DEPTH];
    bit          written [LOG_DEPTH];
    int unsigned write_index;
    bit          wrapped;

    function new();
      for (int i = 0; i < LOG_DEPTH; i++) begin
        entries[i] = '{timestamp: '0, pair: '0, state: 0};
        written[i] = 0;
      end
      clear();
    endfunction

    // the RAM keeps its entries through a reset
    function void clear();
      for (int p = 0; p < PAIRS; p++) begin
        pending[p] = 0;
        pending_state[p] = 0;
      end
      pointer = 0;
      write_index = 0;
      wrapped = 0;
    endfunction

    function bit busy();
      for (int p = 0; p < PAIRS; p++)
        if (pending[p])
          return 1;
      return 0;
    endfunction

    // selection of one cycle, with that cycle's timestamp and flags
    function void step(logic [47:0] timestamp, logic [31:0] flags);
      for (int k = 0; k < PAIRS; k++) begin
        int p;
        p = (pointer + k) % PAIRS;
        if (pending[p]) begin
          entries[write_index] = '{timestamp: timestamp, pair: 5'(p), state: flags[p]};
          written[write_index] = 1;
          pending[p] = 0;
          pointer = (p + 1) % PAIRS;
          write_index = (write_index + 1) % LOG_DEPTH;
          if (write_index == 0)
            wrapped = 1;
          return;
        end
      end
    endfunction

    function void post(int pair);
      pending[pair] = 1;
    endfunction
  endclass

  class trc_time_base;
    longint unsigned timestamp;
    longint unsigned epoch_count;
    int unsigned     epoch_cycle;
    int unsigned     epoch_length;

    function new();
      reset();
    endfunction

    function void reset();
      timestamp = 0;
      epoch_count = 0;
      epoch_cycle = 0;
      epoch_length = 65536;
    endfunction

    function void advance();
      timestamp = (timestamp + 1) & 48'hFFFF_FFFF_FFFF;
      if (epoch_cycle >= at_least(epoch_length, 16) - 1) begin
        epoch_cycle = 0;
        epoch_count++;
      end else begin
        epoch_cycle++;
      end
    endfunction
  endclass

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  class trc_model;
    trc_hash        hash;
    trc_time_base   time_base;
    trc_slice_model slices [PORTS];
    trc_filter      roots [PAIRS];
    trc_event_log   event_log;
    int unsigned    root_count;
    int unsigned    log_index;
    logic [63:0]    log_holding;
    bit             log_holding_known;
    logic [47:0]    time_holding;

    longint         edge_count;
    bit             reset_line [$];
    bit             top_reset;
    bit             slice_reset;
    bit             core_reset;
    longint         top_reset_edges;
    longint unsigned time_line [$];
    longint unsigned epoch_line [$];
    logic [31:0]    condition_line [$];

    // register transfer as the core sees it
    bit             access_pending;
    access_t        access;
    longint         access_earliest;
    longint         access_withdrawn;
    longint         access_accept;
    longint         access_ack_edge;
    bit             access_done;
    logic [31:0]    access_result;
    bit             access_result_known;
    bit             access_redone;
    bit             log_stall;
    int unsigned    log_reads_waiting;

    function new();
      hash = new();
      time_base = new();
      for (int p = 0; p < PORTS; p++)
        slices[p] = new(p, hash);
      for (int i = 0; i < PAIRS; i++)
        roots[i] = new();
      event_log = new();
      edge_count = 0;
      for (int i = 0; i <= SLICE_RESET_DELAY; i++)
        reset_line.push_back(1);
      top_reset = 1;
      slice_reset = 1;
      core_reset = 1;
      top_reset_edges = 0;
      access_pending = 0;
      access_done = 0;
      access_accept = -1;
      access_ack_edge = -1;
      log_reads_waiting = 0;
      reset_top();
    endfunction

    function void reset_top();
      time_base.reset();
      for (int i = 0; i < PAIRS; i++)
        roots[i].clear();
      event_log.clear();
      root_count = 256;
      log_index = 0;
      log_holding = '0;
      log_holding_known = 1;
      time_holding = '0;
      log_stall = 0;
      time_line.delete();
      epoch_line.delete();
      for (int i = 0; i < TIME_DELAY; i++) begin
        time_line.push_back(0);
        epoch_line.push_back(0);
      end
      condition_line.delete();
    endfunction

    function logic [31:0] root_flags();
      logic [31:0] flags;
      for (int i = 0; i < PAIRS; i++)
        flags[i] = roots[i].state;
      return flags;
    endfunction

    // With no sample since the core reset no record has reached the FIFO, so its level
    // and peak are still 0. Past the first sample the bench checks the peak itself.
    function bit sampled_since_reset();
      for (int p = 0; p < PORTS; p++)
        if (slices[p].sample_count != 0)
          return 1;
      return 0;
    endfunction

    function bit is_slice(logic [15:0] address);
      return address[15:14] == 2'b01;
    endfunction

    // the synchronized request reaches the core from this edge on
    function void request(access_t new_access, longint earliest);
      access = new_access;
      access_pending = 1;
      access_earliest = earliest;
      access_withdrawn = -1;
      access_accept = -1;
      access_ack_edge = -1;
      access_done = 0;
      access_result_known = 0;
      access_redone = 0;
    endfunction

    // the synchronized request is seen low from this edge on
    function void withdraw(longint edge_index);
      access_withdrawn = edge_index;
    endfunction

    function void clock(bit rst_n, logic hdr_valid [PORTS], logic [95:0] hdr_desc [PORTS],
                        logic [47:0] occupancy [PORTS], logic [7:0] stall [PORTS]);
      slice_write_t pending;
      logic [31:0] condition;

      edge_count++;
      reset_line.push_front(!rst_n);
      void'(reset_line.pop_back());
      top_reset = reset_line[TOP_RESET_DELAY];
      slice_reset = reset_line[SLICE_RESET_DELAY];

      // The register core stays in reset from the top's first reset edge to the slices'
      // last, so it accepts nothing while either level is in reset.
      core_reset = 0;
      for (int i = TOP_RESET_DELAY; i <= SLICE_RESET_DELAY; i++)
        core_reset |= reset_line[i];

      // slices
      pending.valid = 0;
      if (access_accept >= 0 && edge_count == access_accept + SLICE_WRITE_EDGE && access.write &&
          is_slice(access.address)) begin
        pending.valid = 1;
        pending.register = access.address[11:2];
        pending.data = access.data;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (slice_reset) begin
          slices[p].reset();
        end else begin
          slice_write_t own;
          own = pending;
          own.valid = pending.valid && access.address[13:12] == 2'(p);
          slices[p].capture(hdr_valid[p], hdr_desc[p], occupancy[p], stall[p],
                            time_line[TIME_DELAY-1][31:0], epoch_line[TIME_DELAY-1], own);
        end
        condition[8*p +: 8] = slice_reset ? 8'h00 : slices[p].root_condition();
      end
      condition_line.push_front(condition);

      // an access not yet acknowledged is carried out again after the reset
      if (core_reset && access_accept >= 0 && !access_done) begin
        access_accept = -1;
        access_redone = 1;
      end

      if (top_reset) begin
        top_reset_edges++;
        reset_top();
        return;
      end

      // log selection of the previous cycle
      if (log_stall) begin
        log_stall = 0;
        if (event_log.busy())
          log_reads_waiting++;
      end else
        event_log.step(time_base.timestamp, root_flags());

      // root detector on the slice state of two cycles back
      if (condition_line.size() > ROOT_DELAY) begin
        for (int p = 0; p < PORTS; p++)
          for (int v = 0; v < VCS; v++) begin
            int pair;
            pair = p * VCS + v;
            if (roots[pair].step(condition_line[ROOT_DELAY][pair], at_least(root_count, 64)))
              event_log.post(pair);
          end
        void'(condition_line.pop_back());
      end

      time_base.advance();
      time_line.push_front(time_base.timestamp);
      void'(time_line.pop_back());
      epoch_line.push_front(time_base.epoch_count);
      void'(epoch_line.pop_back());

      if (!core_reset)
        step_access();
    endfunction

    function void step_access();
      if (!access_pending)
        return;

      if (access_accept < 0) begin
        if (access_withdrawn >= 0 && edge_count >= access_withdrawn) begin
          access_pending = 0;
          return;
        end
        if (edge_count < access_earliest)
          return;
        access_accept = edge_count;
        if (!access.write) begin
          if (is_slice(access.address)) begin
            int p;
            p = access.address[13:12];
            access_result = slices[p].read_counters(access.address[11:2]);
          end else begin
            access_result = read_top(access.address);
          end
        end else begin
          access_result = 0;
        end
        access_result_known = !(!access.write && !is_slice(access.address) &&
                                {access.address[15:2], 2'b00} inside {ADDR_LOG_LO, ADDR_LOG_HI} &&
                                !log_holding_known);
        if (!access.write && {access.address[15:2], 2'b00} inside {ADDR_EXPORT_LEVEL, ADDR_EXPORT_COUNT})
          access_result_known = 0;
        if (!access.write && {access.address[15:2], 2'b00} == ADDR_EXPORT_PEAK)
          access_result_known = !sampled_since_reset();
        if (!access.write && {access.address[15:2], 2'b00} == ADDR_LOG_LO)
          log_stall = 1;
        return;
      end

      if (edge_count == access_accept + TOP_WRITE_EDGE) begin
        if (access.write && !is_slice(access.address))
          write_top(access.address, access.data);
        if (!access.write && is_slice(access.address)) begin
          int p;
          logic [9:0] register;
          p = access.address[13:12];
          register = access.address[11:2];
          if (register inside {CFG_SAMPLE_INTERVAL, CFG_ADMIT_THRESHOLD, CFG_OCC_THRESHOLD,
                               CFG_FILTER_CYCLES} || slices[p].is_heavy(register))
            access_result = slices[p].read_table(register);
          if (register == CFG_DROP_COUNT)
            access_result_known = 0;
        end
      end

      if (edge_count == access_accept + ACK_EDGE) begin
        access_done = 1;
        access_ack_edge = edge_count;
        access_pending = 0;
      end
    endfunction

    function logic [31:0] read_top(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      case (word)
        ADDR_ID: return ID_VALUE;
        ADDR_EPOCH_LENGTH: return at_least(time_base.epoch_length, 16);
        ADDR_EPOCH_COUNT: return time_base.epoch_count[31:0];
        ADDR_TIME_LO: begin
          time_holding = time_base.timestamp[47:0];
          return time_holding[31:0];
        end
        ADDR_TIME_HI: return {16'b0, time_holding[47:32]};
        ADDR_ROOT_COUNT: return at_least(root_count, 64);
        ADDR_ROOT_FLAGS: return root_flags();
        ADDR_LOG_STATUS: return {23'b0, event_log.wrapped, 8'(event_log.write_index)};
        ADDR_LOG_INDEX: return log_index;
        ADDR_LOG_LO: begin
          log_holding = pack_log(event_log.entries[log_index]);
          log_holding_known = event_log.written[log_index];
          return log_holding[31:0];
        end
        ADDR_LOG_HI: return log_holding[63:32];
        default: return 0;
      endcase
    endfunction

    function void write_top(logic [15:0] address, logic [31:0] data);
      case ({address[15:2], 2'b00})
        ADDR_EPOCH_LENGTH: time_base.epoch_length = data;
        ADDR_ROOT_COUNT: root_count = data[15:0];
        ADDR_LOG_INDEX: log_index = data[7:0];
        default: ;
      endcase
    endfunction
  endclass
endpackage
