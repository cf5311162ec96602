// Host model: frames into host_rx at line rate, frames out of host_tx checked against the input

bit      host_busy;
bit      host_abort;
int      send_count;
int      sent_order[$];
int      last_out_index[256];
int      last_out_id[256];
bit      cut_allowed;
realtime cut_allowed_until;
int      host_frames_out;
int      host_frames_cut;
realtime host_last_end;
realtime host_last_start;
int      host_last_length;
longint  rate_bytes;

initial begin
    host_rx_frame = 1'b0;
    host_rx_data = 8'h00;
    host_busy = 1'b0;
    host_abort = 1'b0;
    host_frames_out = 0;
    host_frames_cut = 0;
    host_last_end = 0.0;
    host_last_start = 0.0;
    host_last_length = 0;
    rate_bytes = 0;
    cut_allowed_until = 0.0;
    send_count = 0;
    for (int f = 0; f < 256; f++) begin
        last_out_id[f] = -1;
        last_out_index[f] = -1;
    end
end

// Drives one frame; the first byte is sampled at the first host_rx_clk edge at or after 'when'
task automatic host_send(input int id, input realtime when);
    realtime edge_time;
    int      flow;
    while (host_busy) begin
        @(posedge host_rx_clk);
    end
    host_busy = 1'b1;
    wait_until(when - TX_PERIOD);
    @(posedge host_rx_clk);
    #(HOST_DRIVE_DELAY);
    flow = frames[id].flow;
    host_rx_frame = 1'b1;
    host_rx_data = flow[7:0];
    frames[id].sent = 1'b1;
    frames[id].send_index = send_count;
    sent_order.push_back(id);
    send_count++;
    frames[id].offset = flow_offset[flow];
    frames[id].time_valid_in = time_valid_model;
    for (int k = 0; k < frames[id].length; k++) begin
        @(posedge host_rx_clk);
        if (host_abort) begin
            frames[id].loss_allowed = 1'b1;
            break;
        end
        if (k == 0) begin
            edge_time = $realtime;
            frames[id].t_in_first = edge_time;
            frames[id].estimate_ok_in = estimate_ok;
            frames[id].estimate_in = fabric_estimate(edge_time);
        end
        #(HOST_DRIVE_DELAY);
        host_rx_data = frame_byte(id, k);
    end
    @(posedge host_rx_clk);
    if (frames[id].length == 0) begin
        frames[id].t_in_first = $realtime;
    end
    frames[id].t_in_last = $realtime;
    #(HOST_DRIVE_DELAY);
    host_rx_frame = 1'b0;
    host_rx_data = 8'h00;
    for (int g = 1; g < frames[id].gap; g++) begin
        @(posedge host_rx_clk);
    end
    host_busy = 1'b0;
endtask

task automatic send_group(input int group);
    for (int id = 0; id < frames.size(); id++) begin
        if (frames[id].group == group && !host_abort) begin
            host_send(id, $realtime);
        end
    end
endtask

bit group_done[64];

task automatic send_group_background(input int group);
    group_done[group] = 1'b0;
    fork
        begin
            send_group(group);
            group_done[group] = 1'b1;
        end
    join_none
    #0;
endtask

task automatic wait_group(input int group);
    while (!group_done[group]) begin
        #(100.0);
    end
endtask

// Output side
byte unsigned out_bytes[$];
bit           out_active;
realtime      out_start;
logic [31:0]  out_estimate;
bit           out_estimate_ok;
bit           out_time_valid;

always @(posedge host_clock_delayed) begin
    if (ports_unchecked) begin
        // test mode
    end else if (host_tx_frame === 1'b1) begin
        if (!out_active) begin
            out_active = 1'b1;
            out_start = $realtime;
            out_estimate = fabric_estimate($realtime);
            out_estimate_ok = estimate_ok;
            out_time_valid = time_valid_model;
            out_bytes.delete();
        end
        out_bytes.push_back(host_tx_data);
    end else begin
        if (out_active) begin
            out_active = 1'b0;
            host_frame_done($realtime);
        end
        if (rst_n && host_tx_data !== 8'h00 && $realtime > port_check_from) begin
            fail($sformatf("host_tx_data is 0x%02h between frames", host_tx_data));
        end
        if (rst_n && host_tx_frame !== 1'b0 && $realtime > port_check_from) begin
            fail("host_tx_frame is unknown");
        end
    end
end

function automatic bit frame_matches(input int id, output bit prefix);
    int length;
    length = out_bytes.size() - 1;
    prefix = 1'b0;
    if (frames[id].flow != out_bytes[0]) begin
        return 1'b0;
    end
    for (int k = 0; k < length && k < frames[id].length; k++) begin
        if (frame_byte(id, k) != out_bytes[k + 1]) begin
            return 1'b0;
        end
    end
    if (length == frames[id].length) begin
        return 1'b1;
    end
    prefix = length < frames[id].length;
    return 1'b0;
endfunction

task automatic host_frame_done(input realtime end_time);
    int  flow;
    int  id;
    bit  prefix;
    bit  whole;
    int  length;

    flow = out_bytes[0];
    length = out_bytes.size() - 1;
    id = -1;

    // Tagged payloads name their frame; others are the next frame of the flow that matches
    if (length >= 4 && out_bytes[4] == flow) begin
        id = {out_bytes[1], out_bytes[2]};
        if (id >= frames.size() || frames[id].flow != flow || !frames[id].has_tag || out_bytes[3] != 0) begin
            id = -1;
        end
    end
    if (id < 0) begin
        for (int j = 0; j < frames.size(); j++) begin
            if (frames[j].flow == flow && frames[j].sent && !frames[j].delivered
                && frames[j].send_index > last_out_index[flow]) begin
                whole = frame_matches(j, prefix);
                if (whole || prefix) begin
                    id = j;
                    break;
                end
            end
        end
    end
    if (id < 0) begin
        fail($sformatf("host port sent a frame of flow %0d, %0d bytes, that matches no frame sent", flow, length));
        return;
    end
    whole = frame_matches(id, prefix);
    if (!whole) begin
        if (prefix && end_time <= cut_allowed_until) begin
            host_frames_cut++;
            frames[id].lost = 1'b1;
            return;
        end
        fail($sformatf("host port frame %0d (flow %0d): %0d bytes out, %0d in, or data differs", id, flow, length,
                       frames[id].length));
        return;
    end
    if (frames[id].fate != 0) begin
        fail($sformatf("frame %0d of %0d bytes should have been discarded but left the host port", id,
                       frames[id].length));
    end
    if (frames[id].must_not_deliver) begin
        fail($sformatf("frame %0d left the host port but should not have", id));
    end
    if (frames[id].delivered) begin
        fail($sformatf("frame %0d left the host port twice", id));
    end
    if (frames[id].abort_seen) begin
        fail($sformatf("frame %0d was aborted on the link but left the host port", id));
    end
    if (frames[id].send_index <= last_out_index[flow]) begin
        fail($sformatf("flow %0d: frame %0d left after frame %0d, which was sent later", flow, id, last_out_id[flow]));
    end
    for (int j = 0; j < frames.size(); j++) begin
        if (frames[j].flow == flow && frames[j].sent && frames[j].send_index > last_out_index[flow]
            && frames[j].send_index < frames[id].send_index && !frames[j].delivered && !frames[j].lost) begin
            if (!loss_permitted(j)) begin
                fail($sformatf("flow %0d: frame %0d never left the host port, frame %0d did", flow, j, id));
            end
            frames[j].lost = 1'b1;
        end
    end
    last_out_id[flow] = id;
    last_out_index[flow] = frames[id].send_index;
    frames[id].delivered = 1'b1;
    frames[id].t_out = out_start;
    frames[id].t_out_end = end_time;
    frames[id].estimate_out = out_estimate;
    frames[id].estimate_ok_out = out_estimate_ok;
    frames[id].time_valid_out = out_time_valid;
    frames[id].idle_before_out = out_start - host_last_end;
    frames[id].start_after_last = out_start - host_last_start;
    frames[id].last_length = host_last_length;
    host_last_end = end_time;
    host_last_start = out_start;
    host_last_length = frames[id].length;
    host_frames_out++;
endtask

// Waits until every frame sent has left or may be lost
task automatic wait_delivered(input realtime limit, input string what);
    realtime deadline;
    bit      pending;
    int      missing;
    deadline = $realtime + limit;
    forever begin
        pending = 1'b0;
        missing = -1;
        for (int id = 0; id < frames.size(); id++) begin
            if (frames[id].sent && frames[id].fate == 0 && !frames[id].delivered && !frames[id].lost
                && !frames[id].must_not_deliver && !loss_permitted(id)) begin
                pending = 1'b1;
                missing = id;
                break;
            end
        end
        if (!pending) begin
            break;
        end
        if ($realtime > deadline) begin
            if ($test$plusargs("trace_frames")) begin
                debug_registers();
            end
            fail($sformatf("%s: frame %0d (flow %0d, %0d bytes, sent at %0.0f ns) never left the host port", what,
                           missing, frames[missing].flow, frames[missing].length, frames[missing].t_in_first));
        end
        #(500.0);
    end
endtask
