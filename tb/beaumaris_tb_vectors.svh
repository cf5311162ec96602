// Vectors from tests/cases and the bench's record of every frame

typedef struct {
    int      flow;
    int      length;
    int      group;
    int      gap;
    int      fate;
    int      cells;
    int      queue;
    bit      has_tag;
    int      base;
    // ingress
    bit      sent;
    int      send_index;
    realtime t_in_first;
    realtime t_in_last;
    bit      time_valid_in;
    bit      estimate_ok_in;
    logic [31:0] estimate_in;
    // link
    int      cells_seen;
    logic [31:0] cell_mask;
    bit      stamp_known;
    logic [31:0] stamp;
    bit      stamp_valid;
    int      seq_first;
    bit      seq_known;
    bit      abort_seen;
    int      first_slot;
    int      first_link;
    int      slot_mask_links;
    // egress
    bit      delivered;
    bit      lost;
    bit      loss_allowed;
    bit      must_not_deliver;
    realtime t_out;
    realtime t_out_end;
    bit      estimate_ok_out;
    logic [31:0] estimate_out;
    bit      time_valid_out;
    realtime idle_before_out;
    realtime start_after_last;
    int      last_length;
    int      offset;
} frame_record;

frame_record frames[$];
byte unsigned payload_pool[$];
int          flow_offset[256];
int          flow_queue[256];
int          order_count[256];
int          calendar_slot[$];
int          calendar_value[$];
int          own_slot[$];
int          own_link[$];
int          own_flow[$];
int          spray_expect_group[$];
int          spray_expect_taken[$][4];

// Model stream for the descrambler self-check
logic [3:0]  model_nibbles[$];
logic [63:0] model_cells[$];

task automatic read_vectors(input string name);
    int          fd;
    int          r;
    string       keyword;
    string       rest;
    int          values[9];
    logic [255:0] chunk;
    logic [63:0] word;
    frame_record fr;
    int          remaining;
    int          count;
    string       path;

    path = {"tests/cases/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
    end
    for (int f = 0; f < 256; f++) begin
        flow_offset[f] = 0;
        flow_queue[f] = 0;
    end
    while (!$feof(fd)) begin
        r = $fscanf(fd, "%s", keyword);
        if (r != 1) begin
            break;
        end
        if (keyword.len() > 0 && keyword.getc(0) == "#") begin
            r = $fgets(rest, fd);
        end else if (keyword == "seed") begin
            r = $fscanf(fd, "%d", values[0]);
        end else if (keyword == "ftab") begin
            r = $fscanf(fd, "%d %d %d", values[0], values[1], values[2]);
            flow_offset[values[0]] = values[1];
            flow_queue[values[0]] = values[2];
        end else if (keyword == "cal") begin
            r = $fscanf(fd, "%d %h", values[0], values[1]);
            calendar_slot.push_back(values[0]);
            calendar_value.push_back(values[1]);
        end else if (keyword == "own") begin
            r = $fscanf(fd, "%d %d %d", values[0], values[1], values[2]);
            own_slot.push_back(values[0]);
            own_link.push_back(values[1]);
            own_flow.push_back(values[2]);
        end else if (keyword == "frame") begin
            r = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7], values[8]);
            if (values[0] != frames.size()) begin
                fail($sformatf("%s: frame %0d out of order", path, values[0]));
            end
            fr = '{default: 0};
            fr.group = values[1];
            fr.flow = values[2];
            fr.length = values[3];
            fr.gap = values[4];
            fr.fate = values[5];
            fr.cells = values[6];
            fr.queue = values[7];
            fr.has_tag = values[8] != 0;
            fr.base = payload_pool.size();
            fr.first_slot = -1;
            remaining = fr.length;
            while (remaining > 0) begin
                r = $fscanf(fd, "%s %h", keyword, chunk);
                if (r != 2 || keyword != "data") begin
                    fail($sformatf("%s: frame %0d data missing", path, values[0]));
                end
                for (int k = 0; k < 32 && remaining > 0; k++) begin
                    payload_pool.push_back(chunk[255 - 8 * k -: 8]);
                    remaining--;
                end
            end
            frames.push_back(fr);
        end else if (keyword == "order") begin
            r = $fscanf(fd, "%d %d", values[0], count);
            order_count[values[0]] = count;
            for (int k = 0; k < count; k++) begin
                r = $fscanf(fd, "%d", values[1]);
                if (frames[values[1]].flow != values[0] || frames[values[1]].fate != 0) begin
                    fail($sformatf("%s: order list names frame %0d", path, values[1]));
                end
            end
        end else if (keyword == "spray") begin
            r = $fscanf(fd, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]);
            spray_expect_group.push_back(values[0]);
            spray_expect_taken.push_back('{values[1], values[2], values[3], values[4]});
        end else if (keyword == "nibbles") begin
            r = $fscanf(fd, "%d", count);
        end else if (keyword == "n") begin
            r = $fscanf(fd, "%s", rest);
            for (int k = 0; k < rest.len(); k++) begin
                model_nibbles.push_back(rest.substr(k, k).atohex());
            end
        end else if (keyword == "cell") begin
            for (int k = 0; k < 8; k++) begin
                r = $fscanf(fd, "%h", word);
                model_cells.push_back(word);
            end
        end else if (keyword == "end") begin
            break;
        end else begin
            fail($sformatf("%s: unknown line '%s'", path, keyword));
        end
    end
    $fclose(fd);
endtask

function automatic byte unsigned frame_byte(input int id, input int k);
    return payload_pool[frames[id].base + k];
endfunction

function automatic int group_first(input int group);
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == group) begin
            return id;
        end
    end
    return -1;
endfunction

// Loss windows: a frame whose life overlaps one may be lost in the chip
realtime loss_from[$];
realtime loss_to[$];
localparam realtime FRAME_LIFE = 60000.0;

task automatic loss_window(input realtime from_time, input realtime to_time);
    loss_from.push_back(from_time);
    loss_to.push_back(to_time);
endtask

function automatic bit loss_permitted(input int id);
    realtime start;
    realtime stop;
    if (frames[id].loss_allowed || frames[id].must_not_deliver || frames[id].fate != 0) begin
        return 1'b1;
    end
    if (!frames[id].sent) begin
        return 1'b1;
    end
    start = frames[id].t_in_first;
    stop = frames[id].t_in_last + FRAME_LIFE;
    for (int w = 0; w < loss_from.size(); w++) begin
        if (start <= loss_to[w] && stop >= loss_from[w]) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction
