// ============================================================================
// fayette_tb_pkg.sv : testbench figures, shared state and case reader
// ============================================================================

package fayette_tb_pkg;

    // ========================================================================
    // Figures of the Fayette-BSG specification
    // ========================================================================

    // Sections 1 and 4.1
    localparam int FRAME_CYCLES = 260;

    // Interface section 5.3: first dacN_frame of an epoch sampled at edge E
    localparam int EPOCH_LATENCY = 287;

    // Interface section 2.1: minimum length of every reset, in ns
    localparam real RESET_MIN_NS = 200.0;

    // Interface section 2.1: host_ready falls within three clk_host cycles of rst_core_n
    localparam int HOST_READY_FALL_CYCLES = 3;

    // Interface section 2.1: every reset is released through two synchronizer stages
    localparam int SYNC_STAGES = 2;

    // Interface section 4.1
    localparam int FIFO_WORDS = 16;

    // Specification section 2.1
    localparam real CORE_PERIOD_NS = 7.512;
    localparam real HOST_PERIOD_NS = 10.0;
    localparam real APB_PERIOD_NS  = 20.0;

    // Interface section 6
    localparam logic [31:0] ID_VALUE           = 32'h4642_5347;
    localparam logic [11:0] ADDR_ID            = 12'h000;
    localparam logic [11:0] ADDR_STATUS        = 12'h004;
    localparam logic [11:0] ADDR_EPOCH_COUNT   = 12'h008;
    localparam logic [11:0] ADDR_OFFGRID_COUNT = 12'h00C;
    localparam logic [11:0] ADDR_DROPPED_COUNT = 12'h010;
    localparam logic [11:0] ADDR_CROSSPOINTS   = 12'h100;

    localparam int STATUS_RUNNING = 0;
    localparam int STATUS_ARMED   = 1;
    localparam int STATUS_BANK    = 2;
    localparam int STATUS_HOLDING = 3;

    // Interface section 4.2
    localparam logic [3:0] OPCODE_WRITE    = 4'd1;
    localparam logic [3:0] OPCODE_ARM      = 4'd2;
    localparam logic [2:0] TARGET_MESSAGE  = 3'd3;
    localparam logic [2:0] TARGET_SCHEDULE = 3'd4;

    // ========================================================================
    // Bench limits
    // ========================================================================

    localparam longint NEVER           = 64'h3fff_ffff_ffff_ffff;
    localparam int     APB_WAIT_LIMIT  = 64;
    localparam int     STATUS_LEAD     = 64;
    localparam int     STATUS_MIN_GAP  = 48;
    localparam int     SAMPLE_KEY_BITS = 24;

    // Long runs of epochs and dropped commands carry the counters past bit 13
    localparam int     COUNTER_RUN     = 8200;

    // ========================================================================
    // Verdict
    // ========================================================================

    int     error_count = 0;
    int     error_limit = 10;
    bit     finished    = 0;

    // Rising edges of clk_core since time zero
    longint core_edge = 0;

    function automatic void fail(string text);
        error_count++;
        if (error_count <= error_limit)
            $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, core_edge, text);
        if (error_count == error_limit && !finished) begin
            finished = 1;
            $display("BENCH FAIL: %0d errors, stopped at the limit", error_count);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("NOTE at core edge %0d: %s", core_edge, text);
    endfunction

    // ========================================================================
    // Shared state
    // ========================================================================

    // Outputs are judged once the first reset has acted
    bit judging = 0;

    // Host stream sender
    logic [31:0] host_queue[$];
    bit          host_pause    = 0;
    longint      host_accepted = 0;
    longint      host_total    = 0;
    realtime     host_last_accept = 0.0;

    // Core state as the bench predicts it
    bit     running       = 0;
    bit     bank          = 0;
    bit     bank_known    = 1;
    longint epoch_count   = 0;
    longint offgrid_count = 0;
    longint last_epoch    = -1;

    // Frame regimes: each epoch while running, or that swaps, starts one
    typedef struct {
        longint start;
        longint stop;
        int     case_id;
        int     epoch;
    } regime_t;

    regime_t regimes[$];

    // Expected samples of the case under way
    typedef logic signed [7:0][15:0] sample_t;

    // Regimes tagged with this case play a segment of disabled beacons
    localparam int SILENT_CASE = -2;

    int      case_id       = 0;
    longint  case_end      = NEVER;
    sample_t expected_sample[longint];
    bit      expected_seen[longint];

    // Pulses seen while recording
    bit      recording = 0;
    longint  pulse_edge[$];
    sample_t pulse_value[$];
    int      pulse_checked = 0;
    int      sample_mismatches = 0;

    function automatic longint sample_key(int epoch, int frame);
        return (longint'(epoch) << SAMPLE_KEY_BITS) + frame;
    endfunction

    // ========================================================================
    // Epochs and core reset
    // ========================================================================

    // swap: 1 or 0, or -1 while the outcome is not yet known
    function automatic void epoch_applied(longint at_edge, int swap, int tag_case, int tag_epoch);
        epoch_count++;
        if (running && regimes.size() > 0 && (at_edge - regimes[$].start) % FRAME_CYCLES != 0)
            offgrid_count++;
        if (running || swap == 1) begin
            if (regimes.size() > 0 && regimes[$].stop == NEVER)
                regimes[$].stop = at_edge;
            regimes.push_back('{start: at_edge, stop: NEVER, case_id: tag_case, epoch: tag_epoch});
            running = 1;
        end
        if (swap == 1)
            bank = !bank;
        if (swap < 0)
            bank_known = 0;
        last_epoch = at_edge;
    endfunction

    function automatic void swap_resolved(bit swapped);
        if (swapped)
            bank = !bank;
        bank_known = 1;
    endfunction

    function automatic void core_reset_applied();
        regimes.delete();
        running       = 0;
        bank          = 0;
        bank_known    = 1;
        epoch_count   = 0;
        offgrid_count = 0;
        last_epoch    = -1;
    endfunction

    // Regime and frame whose sample appears in the cycle that begins at at_edge, if any
    function automatic bit pulse_due(longint at_edge, output int index, output int frame);
        longint offset;
        for (int r = 0; r < regimes.size(); r++) begin
            offset = at_edge - regimes[r].start - EPOCH_LATENCY;
            if (offset >= 0 && offset % FRAME_CYCLES == 0) begin
                frame = int'(offset / FRAME_CYCLES);
                if (regimes[r].stop == NEVER || regimes[r].start + longint'(FRAME_CYCLES) * (frame + 1) <= regimes[r].stop) begin
                    index = r;
                    return 1;
                end
            end
        end
        index = -1;
        frame = -1;
        return 0;
    endfunction

    function automatic void prune_regimes(longint at_edge);
        while (regimes.size() > 1 && regimes[0].stop != NEVER && regimes[0].stop + EPOCH_LATENCY < at_edge)
            void'(regimes.pop_front());
    endfunction

    // ========================================================================
    // Host commands
    // ========================================================================

    function automatic logic [31:0] header(logic [3:0] opcode, int group, int target, int address);
        return {opcode, 2'(group), 3'(target), 15'd0, 8'(address)};
    endfunction

    function automatic void push_command(logic [31:0] head, logic [31:0] high, logic [31:0] low);
        host_queue.push_back(head);
        host_queue.push_back(high);
        host_queue.push_back(low);
    endfunction

    function automatic bit host_idle();
        return host_queue.size() == 0;
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    string cases_root = "tests/cases";

    // Words of one stream file
    logic [31:0] file_words[$];

    // The case under way
    string       case_name;
    logic [31:0] case_load[$];
    logic [11:0] case_apb_addr[$];
    logic [31:0] case_apb_data[$];
    string       event_kind[$];
    longint      event_first[$];
    longint      event_second[$];
    string       event_file[$];
    int          case_sample_count = 0;
    int          meta_frames       = -1;
    int          meta_active_paths = -1;
    int          meta_span         = -1;

    // Blanks are space, tab, line feed and carriage return
    function automatic bit blank(byte character);
        return character inside {8'd32, 8'd9, 8'd10, 8'd13};
    endfunction

    function automatic string trimmed(string text);
        int first = 0;
        int last  = text.len() - 1;
        while (first <= last && blank(text[first]))
            first++;
        while (last >= first && blank(text[last]))
            last--;
        return first > last ? "" : text.substr(first, last);
    endfunction

    function automatic int open_file(string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("cannot read %s", path));
        return handle;
    endfunction

    function automatic bit read_words(string path);
        int          handle;
        string       line;
        logic [31:0] word;
        int          number = 0;
        file_words.delete();
        handle = open_file(path);
        if (handle == 0)
            return 0;
        while ($fgets(line, handle) > 0) begin
            number++;
            line = trimmed(line);
            if (line.len() == 0)
                continue;
            if (line.len() != 8 || $sscanf(line, "%h", word) != 1) begin
                fail($sformatf("%s:%0d: not a word of 8 hex digits: '%s'", path, number, line));
                $fclose(handle);
                return 0;
            end
            file_words.push_back(word);
        end
        $fclose(handle);
        if (file_words.size() % 3 != 0)
            fail($sformatf("%s holds %0d words, not whole commands", path, file_words.size()));
        return 1;
    endfunction

    function automatic bit read_apb(string path);
        int          handle;
        string       line;
        logic [31:0] address;
        logic [31:0] data;
        int          number = 0;
        case_apb_addr.delete();
        case_apb_data.delete();
        handle = open_file(path);
        if (handle == 0)
            return 0;
        while ($fgets(line, handle) > 0) begin
            number++;
            line = trimmed(line);
            if (line.len() == 0)
                continue;
            if ($sscanf(line, "%h %h", address, data) != 2 || address > 32'hfff) begin
                fail($sformatf("%s:%0d: not '<address> <data>': '%s'", path, number, line));
                $fclose(handle);
                return 0;
            end
            case_apb_addr.push_back(address[11:0]);
            case_apb_data.push_back(data);
        end
        $fclose(handle);
        return 1;
    endfunction

    function automatic bit read_events(string path);
        int          handle;
        string       line;
        string       kind;
        string       file;
        longint      first;
        longint      second;
        logic [31:0] address;
        logic [31:0] data;
        int          number = 0;
        bit          ok;
        event_kind.delete();
        event_first.delete();
        event_second.delete();
        event_file.delete();
        handle = open_file(path);
        if (handle == 0)
            return 0;
        while ($fgets(line, handle) > 0) begin
            number++;
            line = trimmed(line);
            if (line.len() == 0)
                continue;
            kind   = "";
            file   = "";
            first  = 0;
            second = 0;
            ok     = 0;
            void'($sscanf(line, "%s", kind));
            if (kind == "epoch")
                ok = $sscanf(line, "%s %d %d", kind, first, second) == 3 && first >= 0 && second inside {0, 1};
            else if (kind == "load")
                ok = $sscanf(line, "%s %s", kind, file) == 2;
            else if (kind == "apb") begin
                ok = $sscanf(line, "%s %h %h", kind, address, data) == 3 && address <= 32'hfff;
                first  = address;
                second = data;
            end
            else if (kind == "run")
                ok = $sscanf(line, "%s %d", kind, first) == 2 && first > 0;
            if (!ok) begin
                fail($sformatf("%s:%0d: unparsed event '%s'", path, number, line));
                $fclose(handle);
                return 0;
            end
            event_kind.push_back(kind);
            event_first.push_back(first);
            event_second.push_back(second);
            event_file.push_back(file);
        end
        $fclose(handle);
        if (event_kind.size() == 0 || event_kind[0] != "epoch" || event_kind[$] != "run") begin
            fail($sformatf("%s must begin with an epoch and end with a run", path));
            return 0;
        end
        return 1;
    endfunction

    function automatic bit read_expect(string path);
        int      handle;
        string   line;
        int      field[10];
        int      number = 0;
        longint  key;
        sample_t sample;
        expected_sample.delete();
        expected_seen.delete();
        case_sample_count = 0;
        handle = open_file(path);
        if (handle == 0)
            return 0;
        while ($fgets(line, handle) > 0) begin
            number++;
            line = trimmed(line);
            if (line.len() == 0)
                continue;
            if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d", field[0], field[1], field[2], field[3], field[4],
                        field[5], field[6], field[7], field[8], field[9]) != 10 || field[0] < 0 || field[1] < 0) begin
                fail($sformatf("%s:%0d: unparsed sample '%s'", path, number, line));
                $fclose(handle);
                return 0;
            end
            for (int i = 0; i < 8; i++) begin
                if (field[i + 2] < -32768 || field[i + 2] > 32767)
                    fail($sformatf("%s:%0d: sample out of 16 bits", path, number));
                sample[i] = 16'(field[i + 2]);
            end
            key = sample_key(field[0], field[1]);
            if (expected_sample.exists(key))
                fail($sformatf("%s:%0d: epoch %0d frame %0d listed twice", path, number, field[0], field[1]));
            expected_sample[key] = sample;
            expected_seen[key]   = 0;
            case_sample_count++;
        end
        $fclose(handle);
        return 1;
    endfunction

    function automatic bit read_meta(string path);
        int    handle;
        string line;
        string key;
        int    value;
        int    number = 0;
        meta_frames       = -1;
        meta_active_paths = -1;
        meta_span         = -1;
        handle = open_file(path);
        if (handle == 0)
            return 0;
        while ($fgets(line, handle) > 0) begin
            number++;
            line = trimmed(line);
            if (line.len() == 0)
                continue;
            if ($sscanf(line, "%s %d", key, value) != 2) begin
                fail($sformatf("%s:%0d: not '<key> <value>': '%s'", path, number, line));
                $fclose(handle);
                return 0;
            end
            if (key == "frames")
                meta_frames = value;
            else if (key == "active_paths")
                meta_active_paths = value;
            else if (key == "span")
                meta_span = value;
        end
        $fclose(handle);
        return 1;
    endfunction

    function automatic bit read_case(string name);
        string folder = {cases_root, "/", name};
        bit    ok;
        case_name = name;
        ok = read_words({folder, "/load0.hex"});
        case_load = file_words;
        ok &= read_apb({folder, "/apb.txt"});
        ok &= read_events({folder, "/events.txt"});
        ok &= read_expect({folder, "/expect.txt"});
        ok &= read_meta({folder, "/meta.txt"});
        if (ok && meta_frames != case_sample_count)
            fail($sformatf("case %s: meta.txt gives %0d frames, expect.txt holds %0d", name, meta_frames, case_sample_count));
        if (ok)
            $display("CASE %s: %0d words, %0d APB writes, %0d events, %0d samples, span %0d",
                     name, case_load.size(), case_apb_addr.size(), event_kind.size(), case_sample_count, meta_span);
        return ok;
    endfunction

endpackage
