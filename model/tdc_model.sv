// TDC reference model

package tdc_model_pkg;

    localparam int CHANNELS = 64;
    localparam int STREAMS = 8;
    localparam int BINS = 32;

    // Stage offsets from the cycle in which a hit is at the raw-hit pins
    localparam int RESOLVE_DELAY = 2;
    localparam int FIFO_DELAY = 3;
    localparam int OUTPUT_DELAY = 3;
    localparam int LATENCY = FIFO_DELAY + 1 + OUTPUT_DELAY;

    // Margins where the specification gives a bound rather than a cycle
    localparam int RESET_FLUSH = 12;
    localparam int STROBE_BAND = 6;
    localparam int STROBE_SETTLE = 10;
    localparam int INITIAL_WALK_EARLY = 28;
    localparam int INITIAL_WALK_LATE = 60;
    localparam int WALK_LENGTH = 40;
    localparam int WALK_START = 8;
    localparam int WALK_GUARD = 4;
    localparam int OPEN_MARGIN = 12;
    localparam int CONFIG_DELAY = 8;
    localparam int ERROR_DELAY = 12;
    localparam int STATUS_DELAY = 12;

    // Core cycles of figures that the specification gives in apb_pclk cycles,
    // at the run's core period (+period_ns): 34 and 64 at 0.943 ns
    function automatic int core_cycles(real apb_cycles, int margin);
        real period_ns = 0.943;
        void'($value$plusargs("period_ns=%f", period_ns));
        return int'($ceil(apb_cycles * 10.0 / period_ns)) + margin;
    endfunction
    int APB_SEES_RESET = core_cycles(3.0, 2);
    int APB_RECOVERY = core_cycles(6.0, 0);

    // Register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_DROP_LOW = 12'h010;
    localparam logic [11:0] ADDR_DROP_HIGH = 12'h014;
    localparam logic [11:0] ADDR_WRAP_COUNT = 12'h100;
    localparam logic [31:0] ID_VALUE = 32'h7DC0_0001;
    localparam logic [31:0] CONTROL_RESET = 32'h0000_0A01;

    // Hit outcomes
    typedef enum int {
        HIT_REJECTED,
        HIT_COUNTED,
        HIT_TRANSIENT,
        HIT_UNCOUNTED,
        HIT_AMBIGUOUS
    } hit_class_t;

    // Window states
    typedef enum int {
        WINDOW_OPEN,
        WINDOW_WALK,
        WINDOW_CLOSED
    } window_state_t;

    typedef struct {
        int channel;
        int hit_cycle;
        int bin;
        logic [17:0] coarse;
        logic [15:0] center;
        logic [15:0] center_old;
        int walk;
        int due;
        bit optional;
    } stamp_t;

    typedef struct {
        int walk;
        int hit_cycle;
        int bin;
        bit saw_new;
    } transient_t;

    typedef struct {
        int first;
        int last;
        logic [31:0] previous;
        logic [31:0] next;
    } config_change_t;

    // Front-end conventions

    function automatic logic [15:0] encode_bin(int bin);
        logic [15:0] phase;
        for (int stage = 0; stage < 16; stage++)
            phase[stage] = (bin < 16) ? (stage <= bin) : (stage > bin - 16);
        return phase;
    endfunction

    function automatic int decode_bin(logic [15:0] raw);
        logic [15:0] fixed;
        fixed = raw;
        for (int stage = 1; stage <= 14; stage++)
            if (raw[stage - 1] == raw[stage + 1] && raw[stage] != raw[stage - 1])
                fixed[stage] = raw[stage - 1];
        for (int stage = 1; stage <= 15; stage++)
            if (fixed[stage] != fixed[0])
                return fixed[0] ? stage - 1 : stage + 15;
        return fixed[0] ? 15 : 31;
    endfunction

    function automatic logic [11:0] chosen_count(int bin, logic [11:0] count_a, logic [11:0] count_b);
        if (bin < 8)
            return count_b + 12'd1;
        if (bin < 24)
            return count_a;
        return count_b;
    endfunction

    function automatic bit wrap_failed(int bin, logic [11:0] count_a, logic [11:0] count_b);
        logic [11:0] difference;
        difference = count_a - count_b;
        if (bin >= 4 && bin <= 15)
            return difference != 12'd1;
        if (bin >= 20)
            return difference != 12'd0;
        return 1'b0;
    endfunction

    function automatic logic [17:0] extend_count(logic [11:0] count, logic [6:0] epoch);
        logic [5:0] upper;
        upper = epoch[6:1];
        if (count[11] && !epoch[0])
            upper = upper - 6'd1;
        return {upper, count};
    endfunction

    function automatic logic [15:0] uniform_center(int bin);
        return 16'((2 * bin + 1) << 10);
    endfunction

    function automatic logic [15:0] walk_center(longint prefix, longint count, int window_exp);
        longint value;
        value = 2 * prefix + count;
        if (window_exp <= 15)
            value = value << (15 - window_exp);
        else
            value = value >> (window_exp - 15);
        if (value > 65535)
            value = 65535;
        return 16'(value);
    endfunction

    function automatic logic [4:0] clamp_window_exp(logic [4:0] written);
        if (written < 5)
            return 5'd5;
        if (written > 20)
            return 5'd20;
        return written;
    endfunction

    class tdc_model;

        int fifo_depth;
        int errors;
        int ambiguities;

        // Core reset and shot time
        bit in_reset;
        int reset_fall;
        int reset_rise;
        int reset_history_fall[$];
        int reset_history_rise[$];
        int strobe_first;
        int strobe_last;
        int strobe_previous;

        // Bin memories and windows
        int count[CHANNELS][BINS];
        logic [15:0] center[CHANNELS][BINS];
        logic [15:0] center_old[CHANNELS][BINS];
        window_state_t window_state[CHANNELS];
        int window_hits[CHANNELS];
        int window_exp[CHANNELS];
        int close_cycle[CHANNELS];
        int walk_hits[CHANNELS];
        int walk_behind[CHANNELS];
        bit walk_first[CHANNELS];
        int walk_id[CHANNELS];
        int walk_serial;
        int windows_closed[CHANNELS];
        int calibrator_bound[STREAMS];
        transient_t transients[$];

        // FIFOs and merge
        stamp_t in_flight[$];
        stamp_t fifo[CHANNELS][$];
        int round_robin_last[STREAMS];
        stamp_t expected[STREAMS][$];
        int flush_until;

        // Figures
        int accepted_hits;
        int dropped_hits;
        int walks_total;
        int transients_total;
        int transients_new;
        int stamps_seen[STREAMS];

        // Error logs for the counters and flags
        int wrap_log[CHANNELS][$];
        int wrap_clear_first[CHANNELS];
        int wrap_clear_last[CHANNELS];
        int drop_log[CHANNELS][$];
        int drop_clear_first[CHANNELS];
        int drop_clear_last[CHANNELS];

        // Registers
        logic [31:0] control;
        logic [31:0] control_before_reset;
        bit control_known;
        logic [31:0] control_alternative;
        config_change_t config_changes[$];

        function new(int depth);
            fifo_depth = depth;
            errors = 0;
            ambiguities = 0;
            walk_serial = 0;
            accepted_hits = 0;
            dropped_hits = 0;
            walks_total = 0;
            transients_total = 0;
            transients_new = 0;
            reset_fall = -1000000;
            reset_rise = -1000000;
            control_before_reset = CONTROL_RESET;
            for (int stream = 0; stream < STREAMS; stream++)
                stamps_seen[stream] = 0;
            clear_core(0);
            in_reset = 1'b1;
            flush_until = RESET_FLUSH;
        endfunction

        // Reports
        function void fail(string text);
            errors++;
            if (errors <= 40)
                $display("MISMATCH %s", text);
        endfunction

        function void ambiguous(string text);
            ambiguities++;
            errors++;
            if (ambiguities <= 20)
                $display("MISMATCH stimulus not predictable: %s", text);
        endfunction

        // Return everything in the core domain to its reset state
        function void clear_core(int now);
            for (int channel = 0; channel < CHANNELS; channel++) begin
                for (int bin = 0; bin < BINS; bin++) begin
                    count[channel][bin] = 0;
                    center[channel][bin] = uniform_center(bin);
                    center_old[channel][bin] = uniform_center(bin);
                end
                window_state[channel] = WINDOW_CLOSED;
                window_hits[channel] = 0;
                window_exp[channel] = 10;
                close_cycle[channel] = -1000000;
                walk_hits[channel] = 0;
                walk_behind[channel] = -1;
                walk_first[channel] = 1'b0;
                walk_id[channel] = -1;
                windows_closed[channel] = 0;
                fifo[channel].delete();
                wrap_log[channel].delete();
                drop_log[channel].delete();
                wrap_clear_first[channel] = now;
                wrap_clear_last[channel] = now;
                drop_clear_first[channel] = now;
                drop_clear_last[channel] = now;
            end
            for (int stream = 0; stream < STREAMS; stream++) begin
                round_robin_last[stream] = -1;
                calibrator_bound[stream] = -1000000;
            end
            in_flight.delete();
            transients.delete();
            strobe_first = -1;
            strobe_last = -1;
            strobe_previous = -1;
            control = CONTROL_RESET;
            control_known = 1'b1;
            control_alternative = CONTROL_RESET;
            config_changes.delete();
        endfunction

        // Called every cycle with rst_n as sampled in that cycle
        function void set_reset(int now, bit low);
            if (low && !in_reset) begin
                in_reset = 1'b1;
                reset_fall = now;
                reset_history_fall.push_back(now);
                reset_history_rise.push_back(1000000000);
                control_before_reset = control;
                flush_until = now + RESET_FLUSH;
                for (int stream = 0; stream < STREAMS; stream++)
                    for (int index = 0; index < expected[stream].size(); index++)
                        if (expected[stream][index].due >= now)
                            expected[stream][index].optional = 1'b1;
                foreach (in_flight[index])
                    in_flight[index].optional = 1'b1;
                for (int channel = 0; channel < CHANNELS; channel++)
                    for (int index = 0; index < fifo[channel].size(); index++)
                        fifo[channel][index].optional = 1'b1;
            end
            if (!low && in_reset) begin
                in_reset = 1'b0;
                reset_rise = now;
                if (reset_history_rise.size() > 0)
                    reset_history_rise[reset_history_rise.size() - 1] = now;
            end
            if (in_reset && now == flush_until) begin
                for (int stream = 0; stream < STREAMS; stream++)
                    expected[stream].delete();
                clear_core(now);
            end
        endfunction

        // Shot time T as the resolver sees it for a hit in cycle hit_cycle
        function bit epoch_for_hit(int hit_cycle, output logic [6:0] epoch);
            int strobe;
            strobe = strobe_last;
            if (strobe >= 0 && hit_cycle - 1 < strobe + 2)
                strobe = strobe_previous;
            if (strobe < 0) begin
                epoch = '0;
                return 1'b0;
            end
            epoch = 7'(((hit_cycle - 1 - (strobe + 2)) & 32'h3FFFF) >> 11);
            return 1'b1;
        endfunction

        function void strobe(int now);
            if (in_reset)
                return;
            if (now < reset_rise + STROBE_SETTLE) begin
                ambiguous($sformatf("strobe in cycle %0d right after the core reset ended in %0d", now, reset_rise));
                return;
            end
            if (strobe_first < 0)
                strobe_first = now;
            strobe_previous = strobe_last;
            strobe_last = now;
        endfunction

        function bit surely_ready(int partition, int now);
            return !in_reset && strobe_first >= 0 && now > strobe_first + STROBE_BAND
                && now >= reset_rise + INITIAL_WALK_LATE;
        endfunction

        // Last cycle before which the configuration of the partitions is settled
        function bit config_moving(int first, int last, bit enable_only);
            foreach (config_changes[index]) begin
                config_change_t change;
                change = config_changes[index];
                if (change.last + CONFIG_DELAY < first || change.first > last)
                    continue;
                if (change.previous[0] != change.next[0])
                    return 1'b1;
                if (!enable_only && change.previous[12:8] != change.next[12:8])
                    return 1'b1;
            end
            return 1'b0;
        endfunction

        function int walk_min_end(int channel);
            int bound;
            bound = close_cycle[channel] + 31 + walk_hits[channel];
            if (walk_behind[channel] >= 0 && window_state[walk_behind[channel]] == WINDOW_WALK) begin
                int ahead;
                ahead = walk_behind[channel];
                if (close_cycle[ahead] + 31 + walk_hits[ahead] + 32 > bound)
                    bound = close_cycle[ahead] + 31 + walk_hits[ahead] + 32;
            end
            return bound;
        endfunction

        // With the enable cleared before the walk, the window does not reopen after it, so no
        // hit of the channel is counted whether it lands before or after the end of the walk
        function bit stays_closed(int channel, int now);
            return control_known && !control[0] && !config_moving(close_cycle[channel] - CONFIG_DELAY, now + RESOLVE_DELAY, 1'b1);
        endfunction

        // Outcome of a hit on channel in cycle now
        function hit_class_t classify(int channel, int now);
            int partition;
            partition = channel / 8;
            if (in_reset)
                return HIT_REJECTED;
            if (strobe_first < 0 || now <= strobe_first)
                return HIT_REJECTED;
            if (now <= strobe_first + STROBE_BAND)
                return HIT_AMBIGUOUS;
            if (now <= reset_rise + INITIAL_WALK_EARLY)
                return HIT_REJECTED;
            if (now < reset_rise + INITIAL_WALK_LATE)
                return HIT_AMBIGUOUS;
            case (window_state[channel])
                WINDOW_OPEN:
                    return HIT_COUNTED;
                WINDOW_WALK:
                    if (now + RESOLVE_DELAY + WALK_GUARD <= walk_min_end(channel) || stays_closed(channel, now))
                        return HIT_TRANSIENT;
                    else
                        return HIT_AMBIGUOUS;
                default: begin
                    if (!control_known || control[0] || config_moving(now, now + RESOLVE_DELAY, 1'b1))
                        return HIT_AMBIGUOUS;
                    return HIT_UNCOUNTED;
                end
            endcase
        endfunction

        // Window transitions that the specification fixes only within bounds
        function void advance_windows(int now);
            int earliest[CHANNELS];
            if (in_reset)
                return;
            if (now == reset_rise + INITIAL_WALK_LATE && config_moving(reset_rise + INITIAL_WALK_EARLY, now, 1'b0))
                ambiguous("CONTROL changed while the first windows could open");
            for (int channel = 0; channel < CHANNELS; channel++)
                earliest[channel] = (window_state[channel] == WINDOW_WALK) ? walk_min_end(channel) : 0;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                int partition;
                partition = channel / 8;
                if (window_state[channel] == WINDOW_WALK && now > calibrator_bound[partition] + OPEN_MARGIN) begin
                    window_state[channel] = WINDOW_CLOSED;
                    for (int bin = 0; bin < BINS; bin++)
                        center_old[channel][bin] = center[channel][bin];
                    if (config_moving(earliest[channel] - CONFIG_DELAY, now, 1'b0))
                        ambiguous($sformatf("channel %0d: CONTROL changed while its window could reopen", channel));
                end
                if (window_state[channel] == WINDOW_CLOSED && now >= reset_rise + INITIAL_WALK_LATE
                        && control_known && control[0] && !config_moving(now, now, 1'b0)) begin
                    window_state[channel] = WINDOW_OPEN;
                    window_hits[channel] = 0;
                    window_exp[channel] = control[12:8];
                end
            end
        endfunction

        function void close_window(int channel, int now);
            int partition;
            longint prefix;
            partition = channel / 8;
            close_cycle[channel] = now + RESOLVE_DELAY;
            walk_hits[channel] = 0;
            walk_serial++;
            walk_id[channel] = walk_serial;
            windows_closed[channel]++;
            walks_total++;
            walk_behind[channel] = -1;
            walk_first[channel] = walks_settled(partition);
            for (int other = partition * 8; other < partition * 8 + 8; other++)
                if (other != channel && window_state[other] == WINDOW_WALK && walk_first[other]
                        && close_cycle[other] + WALK_START <= now + RESOLVE_DELAY)
                    walk_behind[channel] = other;
            window_state[channel] = WINDOW_WALK;
            if (calibrator_bound[partition] < close_cycle[channel])
                calibrator_bound[partition] = close_cycle[channel];
            calibrator_bound[partition] += WALK_LENGTH + WALK_GUARD;
            prefix = 0;
            for (int bin = 0; bin < BINS; bin++) begin
                center_old[channel][bin] = center[channel][bin];
                center[channel][bin] = walk_center(prefix, count[channel][bin], window_exp[channel]);
                prefix += count[channel][bin];
                count[channel][bin] = 0;
            end
        endfunction

        // A hit presented at the pins in cycle now
        function void hit(int channel, int now, logic [15:0] phase, logic [11:0] count_a, logic [11:0] count_b);
            hit_class_t outcome;
            stamp_t stamp;
            logic [6:0] epoch;
            logic [11:0] chosen;
            int partition;
            partition = channel / 8;
            outcome = classify(channel, now);
            if (outcome == HIT_AMBIGUOUS) begin
                ambiguous($sformatf("hit on channel %0d in cycle %0d", channel, now));
                return;
            end
            if (outcome == HIT_REJECTED)
                return;
            accepted_hits++;
            void'(epoch_for_hit(now, epoch));
            stamp.channel = channel;
            stamp.hit_cycle = now;
            stamp.bin = decode_bin(phase);
            chosen = chosen_count(stamp.bin, count_a, count_b);
            stamp.coarse = extend_count(chosen, epoch);
            stamp.center = center[channel][stamp.bin];
            stamp.center_old = center[channel][stamp.bin];
            stamp.walk = -1;
            stamp.due = -1;
            stamp.optional = 1'b0;
            if (wrap_failed(stamp.bin, count_a, count_b))
                wrap_log[channel].push_back(now + RESOLVE_DELAY);
            case (outcome)
                HIT_COUNTED: begin
                    count[channel][stamp.bin]++;
                    window_hits[channel]++;
                    if (window_hits[channel] == (1 << window_exp[channel]))
                        close_window(channel, now);
                end
                HIT_TRANSIENT: begin
                    stamp.center_old = center_old[channel][stamp.bin];
                    stamp.walk = walk_id[channel];
                    walk_hits[channel]++;
                    calibrator_bound[partition]++;
                end
                default: ;
            endcase
            in_flight.push_back(stamp);
        endfunction

        // Merge grants and FIFO writes of cycle now, in that order
        function void advance_pipeline(int now);
            for (int partition = 0; partition < STREAMS; partition++) begin
                int waiting;
                int granted;
                waiting = 0;
                for (int local_channel = 0; local_channel < 8; local_channel++)
                    if (fifo[partition * 8 + local_channel].size() > 0)
                        waiting++;
                if (waiting == 0)
                    continue;
                if (round_robin_last[partition] < 0 && waiting > 1)
                    ambiguous($sformatf("partition %0d: first grant after reset with %0d FIFOs waiting", partition, waiting));
                granted = -1;
                for (int step = 1; step <= 8 && granted < 0; step++) begin
                    int local_channel;
                    local_channel = (round_robin_last[partition] + step + 8) % 8;
                    if (round_robin_last[partition] < 0)
                        local_channel = step - 1;
                    if (fifo[partition * 8 + local_channel].size() > 0)
                        granted = local_channel;
                end
                round_robin_last[partition] = granted;
                begin
                    stamp_t stamp;
                    stamp = fifo[partition * 8 + granted].pop_front();
                    stamp.due = now + OUTPUT_DELAY;
                    if (in_reset && stamp.due >= reset_fall)
                        stamp.optional = 1'b1;
                    expected[partition].push_back(stamp);
                end
            end
            while (in_flight.size() > 0 && in_flight[0].hit_cycle + FIFO_DELAY <= now) begin
                stamp_t stamp;
                stamp = in_flight.pop_front();
                if (fifo[stamp.channel].size() < fifo_depth) begin
                    fifo[stamp.channel].push_back(stamp);
                end else begin
                    if (!stamp.optional)
                        dropped_hits++;
                    drop_log[stamp.channel].push_back(now);
                end
            end
            advance_windows(now);
        endfunction

        // Compare one stream's pins with the prediction for cycle now
        function int check_stream(int partition, int now, logic valid, logic [39:0] data);
            while (expected[partition].size() > 0 && expected[partition][0].due < now) begin
                stamp_t late;
                late = expected[partition].pop_front();
                if (!late.optional)
                    fail($sformatf("stream %0d cycle %0d: missing timestamp of channel %0d, hit in cycle %0d, due in cycle %0d",
                        partition, now, late.channel, late.hit_cycle, late.due));
            end
            if (expected[partition].size() > 0 && expected[partition][0].due == now) begin
                stamp_t stamp;
                stamp = expected[partition].pop_front();
                if (valid !== 1'b1) begin
                    if (!stamp.optional)
                        fail($sformatf("stream %0d cycle %0d: ts_valid %b, expected channel %0d bin %0d from the hit in cycle %0d",
                            partition, now, valid, stamp.channel, stamp.bin, stamp.hit_cycle));
                    return -1;
                end
                stamps_seen[partition]++;
                check_stamp(partition, now, stamp, data);
                return stamp.hit_cycle;
            end
            if (in_reset && now <= flush_until)
                return -1;
            if (valid === 1'b1)
                fail($sformatf("stream %0d cycle %0d: unexpected timestamp %010h", partition, now, data));
            else if (valid !== 1'b0)
                fail($sformatf("stream %0d cycle %0d: ts_valid is %b", partition, now, valid));
            return -1;
        endfunction

        function void check_stamp(int partition, int now, stamp_t stamp, logic [39:0] data);
            logic [5:0] channel;
            logic [17:0] coarse;
            logic [15:0] fine;
            {channel, coarse, fine} = data;
            if (channel !== 6'(stamp.channel) || coarse !== stamp.coarse) begin
                fail($sformatf("stream %0d cycle %0d: got channel %0d coarse %05h, expected channel %0d coarse %05h (hit in cycle %0d, bin %0d)",
                    partition, now, channel, coarse, stamp.channel, stamp.coarse, stamp.hit_cycle, stamp.bin));
                return;
            end
            if (fine !== stamp.center && fine !== stamp.center_old) begin
                if (stamp.walk >= 0)
                    fail($sformatf("stream %0d cycle %0d: channel %0d bin %0d during a walk has center %04h, expected %04h (new) or %04h (old)",
                        partition, now, stamp.channel, stamp.bin, fine, stamp.center, stamp.center_old));
                else
                    fail($sformatf("stream %0d cycle %0d: channel %0d bin %0d has center %04h, expected %04h (hit in cycle %0d)",
                        partition, now, stamp.channel, stamp.bin, fine, stamp.center, stamp.hit_cycle));
                return;
            end
            if (stamp.walk >= 0 && stamp.center != stamp.center_old)
                record_transient(stamp, fine === stamp.center);
        endfunction

        // The walk writes bins in order, so no hit may see an old center in a bin at or below one that an earlier hit saw new
        function void record_transient(stamp_t stamp, bit saw_new);
            transient_t observation;
            observation.walk = stamp.walk;
            observation.hit_cycle = stamp.hit_cycle;
            observation.bin = stamp.bin;
            observation.saw_new = saw_new;
            foreach (transients[index]) begin
                transient_t other;
                other = transients[index];
                if (other.walk != observation.walk || other.saw_new == observation.saw_new)
                    continue;
                if (observation.saw_new && other.hit_cycle >= observation.hit_cycle && other.bin <= observation.bin)
                    fail($sformatf("channel %0d walk: bin %0d new in cycle %0d but bin %0d old later in cycle %0d",
                        stamp.channel, observation.bin, observation.hit_cycle, other.bin, other.hit_cycle));
                if (!observation.saw_new && observation.hit_cycle >= other.hit_cycle && observation.bin <= other.bin)
                    fail($sformatf("channel %0d walk: bin %0d new in cycle %0d but bin %0d old later in cycle %0d",
                        stamp.channel, other.bin, other.hit_cycle, observation.bin, observation.hit_cycle));
            end
            transients.push_back(observation);
            transients_total++;
            transients_new += saw_new;
        endfunction

        function bit pipeline_empty();
            if (in_flight.size() > 0)
                return 1'b0;
            for (int channel = 0; channel < CHANNELS; channel++)
                if (fifo[channel].size() > 0)
                    return 1'b0;
            for (int stream = 0; stream < STREAMS; stream++)
                if (expected[stream].size() > 0)
                    return 1'b0;
            return 1'b1;
        endfunction

        function bit walks_settled(int partition);
            for (int channel = partition * 8; channel < partition * 8 + 8; channel++)
                if (window_state[channel] == WINDOW_WALK)
                    return 1'b0;
            return 1'b1;
        endfunction

        // Register side

        function bit reset_during(int first, int last, output int fall, output int rise);
            foreach (reset_history_fall[index])
                if (reset_history_fall[index] <= last && reset_history_rise[index] + APB_RECOVERY >= first) begin
                    fall = reset_history_fall[index];
                    rise = reset_history_rise[index];
                    return 1'b1;
                end
            return 1'b0;
        endfunction

        function void clear_counter(int channel, int first, int last);
            while (wrap_log[channel].size() > 0 && wrap_log[channel][0] + ERROR_DELAY < first)
                void'(wrap_log[channel].pop_front());
            wrap_clear_first[channel] = first;
            wrap_clear_last[channel] = last;
        endfunction

        function void clear_drop(int channel, int first, int last);
            while (drop_log[channel].size() > 0 && drop_log[channel][0] + ERROR_DELAY < first)
                void'(drop_log[channel].pop_front());
            drop_clear_first[channel] = first;
            drop_clear_last[channel] = last;
        endfunction

        function logic [31:0] control_value(logic [31:0] data);
            logic [31:0] value;
            value = '0;
            value[0] = data[0];
            value[12:8] = clamp_window_exp(data[12:8]);
            return value;
        endfunction

        // A write whose effect can land in the core at any time from now on
        function void write_started(logic [11:0] address, logic [31:0] data, int now);
            if ({address[11:2], 2'b00} == ADDR_CONTROL && !in_reset) begin
                config_change_t change;
                change.first = now;
                change.last = 1000000000;
                change.previous = control;
                change.next = control_value(data);
                config_changes.push_back(change);
            end
        endfunction

        // Close a write that completed in cycle last, with applied at 0 when it had no effect
        function void write_done(logic [11:0] address, logic [31:0] data, int first, int last, bit applied);
            logic [11:0] word;
            word = {address[11:2], 2'b00};
            if (word == ADDR_CONTROL && config_changes.size() > 0
                    && config_changes[config_changes.size() - 1].last == 1000000000) begin
                config_changes[config_changes.size() - 1].last = last;
                if (!applied)
                    config_changes[config_changes.size() - 1].next = config_changes[config_changes.size() - 1].previous;
            end
            if (!applied || in_reset)
                return;
            if (word == ADDR_CONTROL) begin
                control = control_value(data);
                control_known = 1'b1;
            end
            if (word == ADDR_DROP_LOW || word == ADDR_DROP_HIGH)
                for (int bit_index = 0; bit_index < 32; bit_index++)
                    if (data[bit_index])
                        clear_drop((word == ADDR_DROP_HIGH ? 32 : 0) + bit_index, first, last);
            if (word >= ADDR_WRAP_COUNT && word < ADDR_WRAP_COUNT + 12'h100)
                clear_counter((word - ADDR_WRAP_COUNT) >> 2, first, last);
        endfunction

        // A write cut off by an APB reset may or may not have reached the core
        function void write_lost(logic [11:0] address, logic [31:0] data, int first, int last);
            logic [11:0] word;
            word = {address[11:2], 2'b00};
            if (word == ADDR_CONTROL && config_changes.size() > 0
                    && config_changes[config_changes.size() - 1].last == 1000000000) begin
                config_changes[config_changes.size() - 1].last = last;
                if (control_value(data) != control) begin
                    control_alternative = control_value(data);
                    control_known = 1'b0;
                end
            end
            if (word >= ADDR_WRAP_COUNT && word < ADDR_WRAP_COUNT + 12'h100)
                wrap_clear_last[(word - ADDR_WRAP_COUNT) >> 2] = last;
            if (word == ADDR_DROP_LOW || word == ADDR_DROP_HIGH)
                for (int bit_index = 0; bit_index < 32; bit_index++)
                    if (data[bit_index])
                        drop_clear_last[(word == ADDR_DROP_HIGH ? 32 : 0) + bit_index] = last;
        endfunction

        function bit mapped(logic [11:0] address);
            logic [11:0] word;
            word = {address[11:2], 2'b00};
            return word == ADDR_ID || word == ADDR_CONTROL || word == ADDR_STATUS || word == ADDR_DROP_LOW
                || word == ADDR_DROP_HIGH || (word >= ADDR_WRAP_COUNT && word < ADDR_WRAP_COUNT + 12'h100);
        endfunction

        function void counter_bounds(int channel, int first, int last, output int low, output int high);
            low = 0;
            high = 0;
            for (int index = 0; index < wrap_log[channel].size(); index++) begin
                int event_cycle;
                event_cycle = wrap_log[channel][index];
                if (event_cycle >= wrap_clear_last[channel] && event_cycle + ERROR_DELAY <= first)
                    low++;
                if (event_cycle + ERROR_DELAY >= wrap_clear_first[channel] && event_cycle <= last)
                    high++;
            end
            if (low > 65535)
                low = 65535;
            if (high > 65535)
                high = 65535;
        endfunction

        function void drop_bounds(int channel, int first, int last, output bit low, output bit high);
            low = 1'b0;
            high = 1'b0;
            for (int index = 0; index < drop_log[channel].size(); index++) begin
                int event_cycle;
                event_cycle = drop_log[channel][index];
                if (event_cycle >= drop_clear_last[channel] && event_cycle + ERROR_DELAY <= first)
                    low = 1'b1;
                if (event_cycle + ERROR_DELAY >= drop_clear_first[channel] && event_cycle <= last)
                    high = 1'b1;
            end
        endfunction

        // Check a read that completed without an error, against the core state during [first, last]
        function void check_read(logic [11:0] address, logic [31:0] data, int first, int last);
            logic [11:0] word;
            word = {address[11:2], 2'b00};
            if (word == ADDR_ID) begin
                if (data !== ID_VALUE)
                    fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
            end else if (word == ADDR_CONTROL) begin
                if (control_known) begin
                    if (data !== control)
                        fail($sformatf("CONTROL reads %08h, expected %08h", data, control));
                end else begin
                    if (data !== control && data !== control_alternative)
                        fail($sformatf("CONTROL reads %08h, expected %08h or %08h", data, control, control_alternative));
                    else begin
                        control = data;
                        control_known = 1'b1;
                    end
                end
            end else if (word == ADDR_STATUS) begin
                check_status(data, first, last);
            end else if (word == ADDR_DROP_LOW || word == ADDR_DROP_HIGH) begin
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    bit low;
                    bit high;
                    int channel;
                    channel = (word == ADDR_DROP_HIGH ? 32 : 0) + bit_index;
                    drop_bounds(channel, first, last, low, high);
                    if ((low && data[bit_index] !== 1'b1) || (!high && data[bit_index] !== 1'b0))
                        fail($sformatf("drop flag of channel %0d reads %b, expected %s", channel, data[bit_index],
                            low ? "1" : (high ? "0 or 1" : "0")));
                end
            end else if (word >= ADDR_WRAP_COUNT && word < ADDR_WRAP_COUNT + 12'h100) begin
                int channel;
                int low;
                int high;
                channel = (word - ADDR_WRAP_COUNT) >> 2;
                counter_bounds(channel, first, last, low, high);
                if (data[31:16] !== '0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
                    fail($sformatf("WRAP_COUNT %0d reads %08h, expected %0d to %0d", channel, data, low, high));
            end
        endfunction

        function void check_status(logic [31:0] data, int first, int last);
            int ready_early;
            int ready_late;
            bit shot_low;
            bit shot_high;
            if (data[31:9] !== '0)
                fail($sformatf("STATUS reads %08h, unused bits set", data));
            if (strobe_first < 0) begin
                shot_low = 1'b0;
                shot_high = 1'b0;
                ready_early = 1000000000;
                ready_late = 1000000000;
            end else begin
                shot_low = strobe_first + STATUS_DELAY <= first;
                shot_high = 1'b1;
                ready_early = (strobe_first > reset_rise + INITIAL_WALK_EARLY) ? strobe_first : reset_rise + INITIAL_WALK_EARLY;
                ready_late = (strobe_first + STROBE_BAND > reset_rise + INITIAL_WALK_LATE)
                    ? strobe_first + STROBE_BAND : reset_rise + INITIAL_WALK_LATE;
                ready_late += STATUS_DELAY;
            end
            if ((shot_low && data[8] !== 1'b1) || (!shot_high && data[8] !== 1'b0))
                fail($sformatf("STATUS.SHOT_SEEN reads %b in cycles %0d to %0d, strobe in cycle %0d", data[8], first, last, strobe_first));
            for (int partition = 0; partition < STREAMS; partition++) begin
                if (ready_late <= first && data[partition] !== 1'b1)
                    fail($sformatf("STATUS.READY[%0d] reads %b in cycles %0d to %0d, expected 1", partition, data[partition], first, last));
                if (last < ready_early && data[partition] !== 1'b0)
                    fail($sformatf("STATUS.READY[%0d] reads %b in cycles %0d to %0d, expected 0", partition, data[partition], first, last));
            end
        endfunction

    endclass

endpackage
