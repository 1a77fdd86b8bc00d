// Reference model of the decoding window, the link formats and the round stream
package swd_ref_pkg;

    localparam int DEPTH = swd_pkg::WINDOW_DEPTH;
    localparam int SITES = 256;
    localparam int NODES = DEPTH * SITES;

    typedef bit [1023:0] round_t;
    typedef bit [767:0] correction_t;

    // round fields and correction kinds
    localparam int FIELD_DEFECT = 0;
    localparam int FIELD_EAST = 1;
    localparam int FIELD_NORTH = 2;
    localparam int FIELD_TIME = 3;

    localparam int KIND_EAST = 0;
    localparam int KIND_NORTH = 1;
    localparam int KIND_TIME = 2;

    // parent directions in tie priority order
    localparam int NONE = 0;
    localparam int WEST = 1;
    localparam int EAST = 2;
    localparam int SOUTH = 3;
    localparam int NORTH = 4;
    localparam int OLDER = 5;
    localparam int NEWER = 6;

    localparam int NO_NEIGHBOUR = -1;
    localparam int BOUNDARY = -2;
    localparam int FAR = 1 << 30;

    // shared by the testbench and the SRAM model
    int model_errors = 0;
    bit checks_enabled = 0;
    longint sram_accesses = 0;
    real last_access_ns = 0.0;
    real last_read_ns = 0.0;
    real previous_read_ns = 0.0;
    int last_read_address = 0;
    int previous_read_address = 0;

    // stuck bit injected by the SRAM models
    bit [7:0] stuck_macros = '0;
    bit [7:0] stuck_macros_found = '0;
    int stuck_bit = 0;
    bit stuck_value = 0;
    real stuck_from_ns = 0.0;
    bit stuck_last_words = 0;
    int stuck_last_word = 255;
    int stuck_word_step = 1;

    function automatic int round_bit(int field, int x, int y);
        return 128 * (x / 2) + 32 * field + 16 * (x % 2) + y;
    endfunction

    function automatic int correction_bit(int kind, int x, int y);
        return 128 * (2 * kind + x % 2) + 16 * (x / 2) + y;
    endfunction

    function automatic string direction_name(int direction);
        case (direction)
            WEST: return "WEST";
            EAST: return "EAST";
            SOUTH: return "SOUTH";
            NORTH: return "NORTH";
            OLDER: return "OLDER";
            NEWER: return "NEWER";
            default: return "NONE";
        endcase
    endfunction

    // Lists the edges that differ between two corrections, as "E(x,y)" and so on.
    function automatic string correction_diff(correction_t expected, correction_t observed);
        string text;
        string kinds [3];
        int shown;
        kinds[0] = "E";
        kinds[1] = "N";
        kinds[2] = "T";
        text = "";
        shown = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int y = 0; y < 16; y++) begin
                for (int x = 0; x < 16; x++) begin
                    int position;
                    position = correction_bit(kind, x, y);
                    if (expected[position] != observed[position]) begin
                        if (shown < 12) begin
                            text = {text, $sformatf(" %s(%0d,%0d) expected %0d", kinds[kind], x, y, expected[position])};
                        end
                        shown++;
                    end
                end
            end
        end
        if (shown > 12) begin
            text = {text, $sformatf(" and %0d more", shown - 12)};
        end
        return text;
    endfunction

    // Rounds of the window, age 0 the newest, and one step of grow, peel and commit
    class swd_window;

        int count;
        bit [255:0] defect [DEPTH];
        bit [255:0] east [DEPTH];
        bit [255:0] north [DEPTH];
        bit [255:0] up [DEPTH];
        bit [255:0] stored_flip [DEPTH];
        int index [DEPTH];

        bit boundary_east;
        bit boundary_north;

        // forest of the last step, kept for inspection
        int parent [NODES];
        int distance [NODES];
        bit parity [NODES];
        bit [255:0] flip_east [DEPTH];
        bit [255:0] flip_north [DEPTH];
        bit [255:0] flip_up [DEPTH];
        int longest_path;
        bit [255:0] defect_before [DEPTH];
        int ages_before;

        function new();
            count = 0;
            for (int age = 0; age < DEPTH; age++) begin
                clear_slot(age);
            end
            boundary_east = 1;
            boundary_north = 1;
            longest_path = 0;
        endfunction

        function void clear_slot(int age);
            defect[age] = '0;
            east[age] = '0;
            north[age] = '0;
            up[age] = '0;
            stored_flip[age] = '0;
            index[age] = -1;
        endfunction

        function void copy_from(swd_window other);
            count = other.count;
            for (int age = 0; age < DEPTH; age++) begin
                defect[age] = other.defect[age];
                east[age] = other.east[age];
                north[age] = other.north[age];
                up[age] = other.up[age];
                stored_flip[age] = other.stored_flip[age];
                index[age] = other.index[age];
            end
        endfunction

        function bit same_as(swd_window other);
            if (count != other.count) begin
                return 0;
            end
            for (int age = 0; age < count; age++) begin
                if (defect[age] != other.defect[age] || east[age] != other.east[age] ||
                    north[age] != other.north[age] || up[age] != other.up[age] ||
                    stored_flip[age] != other.stored_flip[age]) begin
                    return 0;
                end
            end
            return 1;
        endfunction

        function void load(round_t round, int round_index);
            for (int age = count; age > 0; age--) begin
                index[age] = index[age - 1];
                defect[age] = defect[age - 1];
                east[age] = east[age - 1];
                north[age] = north[age - 1];
                up[age] = up[age - 1];
                stored_flip[age] = stored_flip[age - 1];
            end
            for (int y = 0; y < 16; y++) begin
                for (int x = 0; x < 16; x++) begin
                    defect[0][16 * y + x] = round[round_bit(FIELD_DEFECT, x, y)];
                    east[0][16 * y + x] = round[round_bit(FIELD_EAST, x, y)];
                    north[0][16 * y + x] = round[round_bit(FIELD_NORTH, x, y)];
                    up[0][16 * y + x] = round[round_bit(FIELD_TIME, x, y)];
                end
            end
            // A round loaded into an empty window has no older round to join
            if (count == 0) begin
                up[0] = '0;
            end
            stored_flip[0] = '0;
            index[0] = round_index;
            count++;
        endfunction

        // Neighbour of node across one direction and the hop weight: 1 inside a
        // tile, 2 across a tile edge, 1 to the boundary.
        function int neighbour(int node, int direction, output int weight);
            int age;
            int site;
            int x;
            int y;
            age = node / SITES;
            site = node % SITES;
            x = site % 16;
            y = site / 16;
            weight = 1;
            case (direction)
                WEST: begin
                    if (x > 0 && east[age][site - 1]) begin
                        weight = (x % 2 == 0) ? 2 : 1;
                        return node - 1;
                    end
                end
                EAST: begin
                    if (east[age][site]) begin
                        if (x == 15) begin
                            if (boundary_east) begin
                                return BOUNDARY;
                            end
                        end else begin
                            weight = (x % 2 == 1) ? 2 : 1;
                            return node + 1;
                        end
                    end
                end
                SOUTH: begin
                    if (y > 0 && north[age][site - 16]) begin
                        return node - 16;
                    end
                end
                NORTH: begin
                    if (north[age][site]) begin
                        if (y == 15) begin
                            if (boundary_north) begin
                                return BOUNDARY;
                            end
                        end else begin
                            return node + 16;
                        end
                    end
                end
                // The oldest round's T bits are held at 0, so no T edge leads out of
                // the window and no invalid node is reached through NEWER.
                OLDER: begin
                    if (up[age][site]) begin
                        return node + SITES;
                    end
                end
                NEWER: begin
                    if (age > 0 && up[age - 1][site]) begin
                        return node - SITES;
                    end
                end
                default: ;
            endcase
            return NO_NEIGHBOUR;
        endfunction

        // Weighted breadth-first forest: every cluster is rooted at the boundary
        // when it reaches an enabled boundary edge, else at its smallest node id.
        function void build_forest();
            int total;
            int component [];
            bit on_boundary [];
            int queue [];
            int queue_head;
            int queue_tail;
            int bucket_head [];
            int pool_node [$];
            int pool_next [$];
            int longest;
            int order [];
            int bucket_count [];
            int bucket_start [];

            total = count * SITES;
            longest = 2 * total + 4;
            component = new[total];
            on_boundary = new[total];
            queue = new[total];
            bucket_head = new[longest + 1];
            for (int node = 0; node < total; node++) begin
                component[node] = -1;
                on_boundary[node] = 0;
                distance[node] = FAR;
                parent[node] = NONE;
            end
            for (int level = 0; level <= longest; level++) begin
                bucket_head[level] = -1;
            end

            // clusters
            for (int start = 0; start < total; start++) begin
                if (component[start] < 0) begin
                    bit touches;
                    touches = 0;
                    component[start] = start;
                    queue_head = 0;
                    queue_tail = 0;
                    queue[queue_tail++] = start;
                    while (queue_head < queue_tail) begin
                        int node;
                        node = queue[queue_head++];
                        for (int direction = WEST; direction <= NEWER; direction++) begin
                            int weight;
                            int other;
                            other = neighbour(node, direction, weight);
                            if (other == BOUNDARY) begin
                                touches = 1;
                            end else if (other >= 0 && component[other] < 0) begin
                                component[other] = start;
                                queue[queue_tail++] = other;
                            end
                        end
                    end
                    for (int member = 0; member < queue_tail; member++) begin
                        on_boundary[queue[member]] = touches;
                    end
                end
            end

            // sources: the boundary at distance 0, or the leader
            for (int node = 0; node < total; node++) begin
                if (on_boundary[node]) begin
                    for (int direction = WEST; direction <= NEWER; direction++) begin
                        int weight;
                        int other;
                        other = neighbour(node, direction, weight);
                        if (other == BOUNDARY && weight < distance[node]) begin
                            distance[node] = weight;
                        end
                    end
                end else if (component[node] == node) begin
                    distance[node] = 0;
                end
                if (distance[node] < FAR) begin
                    pool_node.push_back(node);
                    pool_next.push_back(bucket_head[distance[node]]);
                    bucket_head[distance[node]] = pool_node.size() - 1;
                end
            end

            // bucket queue over distances, weights 1 and 2
            for (int level = 0; level <= longest; level++) begin
                int entry;
                entry = bucket_head[level];
                while (entry >= 0) begin
                    int node;
                    node = pool_node[entry];
                    entry = pool_next[entry];
                    if (distance[node] == level) begin
                        for (int direction = WEST; direction <= NEWER; direction++) begin
                            int weight;
                            int other;
                            other = neighbour(node, direction, weight);
                            if (other >= 0 && level + weight < distance[other]) begin
                                distance[other] = level + weight;
                                pool_node.push_back(other);
                                pool_next.push_back(bucket_head[level + weight]);
                                bucket_head[level + weight] = pool_node.size() - 1;
                            end
                        end
                    end
                end
            end

            // parent: first direction in priority on a shortest path
            longest_path = 0;
            for (int node = 0; node < total; node++) begin
                if (distance[node] > longest_path) begin
                    longest_path = distance[node];
                end
                if (distance[node] > 0) begin
                    for (int direction = WEST; direction <= NEWER; direction++) begin
                        int weight;
                        int other;
                        int reach;
                        other = neighbour(node, direction, weight);
                        if (other != NO_NEIGHBOUR) begin
                            reach = (other == BOUNDARY) ? 0 : distance[other];
                            if (reach + weight == distance[node]) begin
                                parent[node] = direction;
                                break;
                            end
                        end
                    end
                end
            end

            // peel from the leaves, children before parents
            bucket_count = new[longest + 2];
            bucket_start = new[longest + 2];
            order = new[total];
            for (int level = 0; level <= longest + 1; level++) begin
                bucket_count[level] = 0;
            end
            for (int node = 0; node < total; node++) begin
                bucket_count[distance[node]]++;
            end
            bucket_start[longest + 1] = 0;
            for (int level = longest; level >= 0; level--) begin
                bucket_start[level] = bucket_start[level + 1] + bucket_count[level + 1];
            end
            for (int level = 0; level <= longest + 1; level++) begin
                bucket_count[level] = 0;
            end
            for (int node = 0; node < total; node++) begin
                order[bucket_start[distance[node]] + bucket_count[distance[node]]] = node;
                bucket_count[distance[node]]++;
            end

            for (int age = 0; age < DEPTH; age++) begin
                flip_east[age] = '0;
                flip_north[age] = '0;
                flip_up[age] = '0;
            end
            for (int node = 0; node < total; node++) begin
                parity[node] = defect[node / SITES][node % SITES];
            end
            for (int rank = 0; rank < total; rank++) begin
                int node;
                int age;
                int site;
                int weight;
                int other;
                node = order[rank];
                age = node / SITES;
                site = node % SITES;
                if (parent[node] != NONE && parity[node]) begin
                    other = neighbour(node, parent[node], weight);
                    case (parent[node])
                        WEST: flip_east[age][site - 1] = 1;
                        EAST: flip_east[age][site] = 1;
                        SOUTH: flip_north[age][site - 16] = 1;
                        NORTH: flip_north[age][site] = 1;
                        OLDER: flip_up[age][site] = 1;
                        NEWER: flip_up[age - 1][site] = 1;
                        default: ;
                    endcase
                    if (other >= 0) begin
                        parity[other] = !parity[other];
                    end
                end
            end
        endfunction

        // The last forest around vertex (x, y), every age, for a failure report.
        function string describe(int x, int y, int ages);
            string text;
            text = "";
            for (int age = 0; age < ages; age++) begin
                for (int dy = -1; dy <= 1; dy++) begin
                    for (int dx = -1; dx <= 1; dx++) begin
                        int site;
                        int node;
                        if (x + dx < 0 || x + dx > 15 || y + dy < 0 || y + dy > 15) begin
                            continue;
                        end
                        site = 16 * (y + dy) + x + dx;
                        node = age * SITES + site;
                        text = {text, $sformatf("\n    (%0d,%0d) age %0d: defect %0d E %0d N %0d T %0d, distance %0d, parent %s, parity %0d",
                                                x + dx, y + dy, age, defect_before[age][site], east[age][site], north[age][site],
                                                up[age][site], distance[node], direction_name(parent[node]), parity[node])};
                    end
                end
            end
            return text;
        endfunction

        // One window step with the given configuration.  The oldest round leaves.
        function void step(bit [1:0] configuration, output correction_t correction, output int faults);
            int oldest;
            bit [7:0] fault_tiles;

            boundary_east = configuration[0];
            boundary_north = configuration[1];
            build_forest();
            defect_before = defect;
            ages_before = count;

            oldest = count - 1;
            fault_tiles = '0;
            for (int site = 0; site < SITES; site++) begin
                int node;
                node = oldest * SITES + site;
                if (parent[node] == NONE && parity[node]) begin
                    fault_tiles[(site % 16) / 2] = 1;
                end
            end
            faults = $countones(fault_tiles);

            correction = '0;
            for (int y = 0; y < 16; y++) begin
                for (int x = 0; x < 16; x++) begin
                    correction[correction_bit(KIND_EAST, x, y)] = flip_east[oldest][16 * y + x];
                    correction[correction_bit(KIND_NORTH, x, y)] = flip_north[oldest][16 * y + x];
                    correction[correction_bit(KIND_TIME, x, y)] = stored_flip[oldest][16 * y + x];
                end
            end

            // The round above the retiring one becomes the oldest and drops its T edges
            if (count >= 2) begin
                stored_flip[oldest - 1] = flip_up[oldest - 1];
                defect[oldest - 1] = defect[oldest - 1] ^ flip_up[oldest - 1];
                up[oldest - 1] = '0;
            end
            clear_slot(oldest);
            count--;
        endfunction

    endclass

    // The accepted rounds in order, with flush marks, and the window they pass
    // through.  We cannot time some events to the cycle from the ports, such as
    // the step at which a new configuration acts, the round at which a flush
    // lands or the rounds a memory test drops.  Each stream is one account of
    // them, and the testbench keeps every account that still agrees with the
    // outputs.
    class swd_stream;

        swd_window window;
        round_t waiting [$];
        int waiting_index [$];
        int flush_later [$];
        int last_added;
        int first_unloaded;
        int last_retired;
        int flush_candidate;

        bit [1:0] config_now;
        bit [1:0] switch_config [$];
        int switch_step [$];

        int steps;
        int faults;
        int longest_path;
        correction_t last_output;

        function new(bit [1:0] configuration);
            window = new();
            config_now = configuration;
            last_added = -1;
            first_unloaded = 0;
            last_retired = -1;
            flush_candidate = -1;
            steps = 0;
            faults = 0;
            longest_path = 0;
        endfunction

        function swd_stream copy();
            swd_stream twin;
            twin = new(config_now);
            twin.window.copy_from(window);
            twin.waiting = waiting;
            twin.waiting_index = waiting_index;
            twin.flush_later = flush_later;
            twin.last_added = last_added;
            twin.first_unloaded = first_unloaded;
            twin.last_retired = last_retired;
            twin.flush_candidate = flush_candidate;
            twin.switch_config = switch_config;
            twin.switch_step = switch_step;
            twin.steps = steps;
            twin.faults = faults;
            twin.longest_path = longest_path;
            return twin;
        endfunction

        function bit same_as(swd_stream other);
            if (config_now != other.config_now || steps != other.steps || faults != other.faults ||
                flush_candidate != other.flush_candidate || first_unloaded != other.first_unloaded ||
                waiting_index.size() != other.waiting_index.size() ||
                flush_later.size() != other.flush_later.size() ||
                switch_step.size() != other.switch_step.size()) begin
                return 0;
            end
            foreach (waiting_index[item]) begin
                if (waiting_index[item] != other.waiting_index[item]) begin
                    return 0;
                end
            end
            foreach (flush_later[item]) begin
                if (flush_later[item] != other.flush_later[item]) begin
                    return 0;
                end
            end
            foreach (switch_step[item]) begin
                if (switch_step[item] != other.switch_step[item] || switch_config[item] != other.switch_config[item]) begin
                    return 0;
                end
            end
            return window.same_as(other.window);
        endfunction

        function void add_round(round_t round, int index);
            while (flush_later.size() > 0 && flush_later[0] <= index) begin
                waiting.push_back('0);
                waiting_index.push_back(-1);
                void'(flush_later.pop_front());
            end
            waiting.push_back(round);
            waiting_index.push_back(index);
            last_added = index;
        endfunction

        // Flush mark before round `index`, which may not have arrived yet.  A mark
        // behind a round that the window has already taken cannot be right.
        function bit add_flush(int index);
            int position;
            if (first_unloaded > index) begin
                return 0;
            end
            flush_candidate = index;
            if (index > last_added + 1) begin
                flush_later.push_back(index);
                return 1;
            end
            position = 0;
            while (position < waiting_index.size() &&
                   (waiting_index[position] < 0 || waiting_index[position] < index)) begin
                position++;
            end
            waiting.insert(position, '0);
            waiting_index.insert(position, -1);
            return 1;
        endfunction

        // Removes the rounds `first` to `last` that the window has not taken.
        function bit drop_rounds(int first, int last);
            int position;
            if (first_unloaded > first) begin
                return 0;
            end
            position = 0;
            while (position < waiting_index.size()) begin
                if (waiting_index[position] >= first && waiting_index[position] <= last) begin
                    waiting.delete(position);
                    waiting_index.delete(position);
                end else begin
                    position++;
                end
            end
            return 1;
        endfunction

        function int last_switch();
            return (switch_step.size() > 0) ? switch_step[switch_step.size() - 1] : -1;
        endfunction

        function void add_switch(bit [1:0] configuration, int at_step);
            switch_config.push_back(configuration);
            switch_step.push_back(at_step);
        endfunction

        // True when the unit owes a round: a full window with a round staged, or a flush drain.
        function bit output_due();
            int level;
            level = window.count;
            foreach (waiting_index[item]) begin
                if (waiting_index[item] < 0) begin
                    if (level > 0) begin
                        return 1;
                    end
                end else if (level == DEPTH) begin
                    return 1;
                end else begin
                    level++;
                end
            end
            return 0;
        endfunction

        function bit next_output(output correction_t correction, output int step_faults);
            correction = '0;
            step_faults = 0;
            while (waiting_index.size() > 0) begin
                if (waiting_index[0] < 0) begin
                    if (window.count > 0) begin
                        take_step(correction, step_faults);
                        return 1;
                    end
                    void'(waiting.pop_front());
                    void'(waiting_index.pop_front());
                end else if (window.count == DEPTH) begin
                    take_step(correction, step_faults);
                    return 1;
                end else begin
                    window.load(waiting.pop_front(), waiting_index[0]);
                    first_unloaded = waiting_index.pop_front() + 1;
                end
            end
            return 0;
        endfunction

        function void take_step(output correction_t correction, output int step_faults);
            while (switch_step.size() > 0 && switch_step[0] <= steps) begin
                config_now = switch_config.pop_front();
                void'(switch_step.pop_front());
            end
            last_retired = window.index[window.count - 1];
            window.step(config_now, correction, step_faults);
            last_output = correction;
            if (window.longest_path > longest_path) begin
                longest_path = window.longest_path;
            end
            faults += step_faults;
            steps++;
        endfunction

        // Rounds still owed when no more input comes.
        function int rounds_owed();
            int owed;
            swd_stream trial;
            correction_t correction;
            int step_faults;
            trial = copy();
            owed = 0;
            while (trial.next_output(correction, step_faults)) begin
                owed++;
            end
            return owed;
        endfunction

    endclass

    // Random rounds at a given error rate: errors on every edge, and every edge at
    // a defect grown with probability one half.
    class swd_round_source;

        bit [63:0] state;
        int error_per_million;
        bit [255:0] next_up_errors;
        bit [255:0] last_defects;

        function new(bit [63:0] seed, int per_million);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            error_per_million = per_million;
            next_up_errors = '0;
            last_defects = '0;
            void'(random_word());
            next_up_errors = random_errors();
        endfunction

        function bit [63:0] random_word();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function bit coin();
            bit [63:0] word;
            word = random_word();
            return word[40];
        endfunction

        function bit chance(int per_million);
            return (random_word() % 64'd1000000) < per_million;
        endfunction

        function bit [255:0] random_errors();
            bit [255:0] errors;
            for (int site = 0; site < SITES; site++) begin
                errors[site] = chance(error_per_million);
            end
            return errors;
        endfunction

        function round_t next_round();
            bit [255:0] east_errors;
            bit [255:0] north_errors;
            bit [255:0] up_errors;
            bit [255:0] defects;
            bit [255:0] east_grown;
            bit [255:0] north_grown;
            bit [255:0] up_grown;
            round_t round;

            // T edges of this round join it to the previous one; the next round's
            // T errors are drawn now because they mark defects in this round.
            up_errors = next_up_errors;
            east_errors = random_errors();
            north_errors = random_errors();
            next_up_errors = random_errors();

            for (int y = 0; y < 16; y++) begin
                for (int x = 0; x < 16; x++) begin
                    int site;
                    bit mark;
                    site = 16 * y + x;
                    mark = east_errors[site] ^ north_errors[site] ^ up_errors[site] ^ next_up_errors[site];
                    if (x > 0) begin
                        mark ^= east_errors[site - 1];
                    end
                    if (y > 0) begin
                        mark ^= north_errors[site - 16];
                    end
                    defects[site] = mark;
                end
            end

            for (int y = 0; y < 16; y++) begin
                for (int x = 0; x < 16; x++) begin
                    int site;
                    bit grow;
                    site = 16 * y + x;
                    grow = east_errors[site];
                    if (defects[site] && coin()) begin
                        grow = 1;
                    end
                    if (x < 15 && defects[site + 1] && coin()) begin
                        grow = 1;
                    end
                    east_grown[site] = grow;

                    grow = north_errors[site];
                    if (defects[site] && coin()) begin
                        grow = 1;
                    end
                    if (y < 15 && defects[site + 16] && coin()) begin
                        grow = 1;
                    end
                    north_grown[site] = grow;

                    grow = up_errors[site];
                    if (defects[site] && coin()) begin
                        grow = 1;
                    end
                    if (last_defects[site] && coin()) begin
                        grow = 1;
                    end
                    up_grown[site] = grow;
                end
            end
            last_defects = defects;

            round = '0;
            for (int y = 0; y < 16; y++) begin
                for (int x = 0; x < 16; x++) begin
                    round[round_bit(FIELD_DEFECT, x, y)] = defects[16 * y + x];
                    round[round_bit(FIELD_EAST, x, y)] = east_grown[16 * y + x];
                    round[round_bit(FIELD_NORTH, x, y)] = north_grown[16 * y + x];
                    round[round_bit(FIELD_TIME, x, y)] = up_grown[16 * y + x];
                end
            end
            return round;
        endfunction

    endclass

endpackage
