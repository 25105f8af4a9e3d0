// XTS engine testbench
module xts_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Specification figures
    localparam int NUM_SLOTS = 32;
    // clk_core cycles from the accept of a lone last granule to its retirement, as the interface states
    localparam int INGRESS_TO_RETIRE = 41;
    // clk_dma cycles from the retirement of a sector's last granule to its first beat, at most
    localparam int RELEASE_LATENCY = 7;
    localparam int RESET_CYCLES = 16;
    localparam int RESET_OUTPUT_DMA_CYCLES = 4;
    localparam int TIMEOUT_MIN = 7937;
    localparam int TIMEOUT_MAX = 8192;
    localparam int PRESCALE = 256;
    localparam int TIMEOUT_TICKS = 32;
    localparam int ORDER_DISTANCE = 256;
    localparam int REALLOCATE_PKT = 64;

    // Bench settings, in ns and clk_pkt cycles
    localparam real DRIVE_DELAY = 0.1;

    // Allow this long from an ingress decision (status 2, 3 or 4) to the block's ready record
    localparam int DECIDE_SLACK = 32;

    // Fail when an overdue record has not come for this long while the link is free
    localparam int RELEASE_SLACK = 96;

    // Allow a status 4 record this many clk_pkt cycles before the 32nd prescaler tick after a reset
    // This covers the tick's place within its counted cycle.
    localparam int EXPIRY_EARLY = 2;

    // Send copies of an expiring sector this many clk_pkt cycles before its expiry
    localparam int EXPIRY_LEAD = 70;

    // The prescaler starts up to two clk_dma cycles, four clk_pkt cycles, after the reset pins rise
    localparam int PRESCALER_START = 4;

    // Accept the last granule of a sector this many clk_pkt cycles before the earliest expiry tick of a reset,
    // and that of another this many after the latest
    localparam int COMPLETION_MARGIN = 32;
    localparam int LATE_PIECE = 4;

    // A dropped copy must be taken within this many cycles, with no slot to wait for
    localparam int PROMPT_ACCEPT = 64;

    // Fragment entry cases: dma_ready offsets swept against the accept of two partials, the clk_pkt cycles
    // before those partials and before the rest of their sector, and the granule of a copy of a complete sector
    localparam int FREE_OFFSETS = 9;
    localparam int FREE_GAP = 100;
    localparam int FREE_REST_GAP = 120;
    localparam int COPY_GRANULE = 9;

    // Free against a partial held behind a key load: the first offset, the number of offsets and the key index,
    // which no sector uses
    localparam int STALL_FIRST = 5;
    localparam int STALL_OFFSETS = 20;
    localparam int STALL_KEY = 4;

    // Sectors decided behind a stalled link: clk_pkt cycles from the decision to the next sector's first piece,
    // and from that sector's last piece to dma_ready rising
    localparam int DECIDED_GAP = 300;
    localparam int DECIDED_STALL = 200;

    // Lane hold run: ready sectors queued before the load, bank 0 granules and three-granule packets per round,
    // and the shortest pause before each burst, in clk_pkt cycles
    localparam int HOLD_BACKLOG = 16;
    localparam int HOLD_SINGLES = 40;
    localparam int HOLD_BURST = 8;
    localparam int HOLD_PAUSE = 9;

    // Status codes
    localparam int VERIFIED = 0;
    localparam int GUARD_MISMATCH = 1;
    localparam int KEY_NOT_LOADED = 2;
    localparam int KEY_RELOADED = 3;
    localparam int TIMED_OUT = 4;

    // Packet types
    localparam int DATA = 0;
    localparam int PI = 1;
    localparam int KEY_LOAD = 2;
    localparam int RESERVED = 3;

    // Track states
    localparam int OPEN = 0;
    localparam int DECIDED = 1;

    // Ports
    logic         clk_core = 1'b0;
    logic         div_sync = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_pkt_n = 1'b0;
    logic         rst_dma_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [19:0]  scan_in = '0;
    wire  [19:0]  scan_out;
    logic         s_axis_tvalid = 1'b0;
    logic [255:0] s_axis_tdata = '0;
    logic [31:0]  s_axis_tkeep = '0;
    logic         s_axis_tlast = 1'b0;
    logic [105:0] s_axis_tuser = '0;
    wire          s_axis_tready;
    wire          dma_valid;
    wire  [511:0] dma_data;
    wire          dma_first;
    wire          dma_last;
    wire  [15:0]  dma_tag;
    wire  [63:0]  dma_lba;
    wire  [2:0]   dma_status;
    logic         dma_ready = 1'b0;

    xts_top dut (
        .clk_core     (clk_core),
        .div_sync     (div_sync),
        .rst_core_n   (rst_core_n),
        .rst_pkt_n    (rst_pkt_n),
        .rst_dma_n    (rst_dma_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tkeep (s_axis_tkeep),
        .s_axis_tlast (s_axis_tlast),
        .s_axis_tuser (s_axis_tuser),
        .s_axis_tready(s_axis_tready),
        .dma_valid    (dma_valid),
        .dma_data     (dma_data),
        .dma_first    (dma_first),
        .dma_last     (dma_last),
        .dma_tag      (dma_tag),
        .dma_lba      (dma_lba),
        .dma_status   (dma_status),
        .dma_ready    (dma_ready)
    );

    // Run control
    string       test_name = "workload";
    string       fragment_case = "";
    int          seed = 1;
    real         period_ns = 0.9412;
    int          errors = 0;
    bit          verbose = 1'b0;

    class SectorData;
        logic [15:0]  tag;
        logic [7:0]   cmd;
        logic [63:0]  lba;
        int           key;
        byte unsigned plain [512];
        byte unsigned cipher [512];
        logic [15:0]  crc;
    endclass

    class Track;
        string        id;
        SectorData    data;
        logic [15:0]  tag;
        logic [63:0]  lba;
        int           key;
        int           state;
        int           order;
        bit [31:0]    done_mask;
        bit [15:0]    fragment_mask [32];
        byte unsigned fragment_bytes [32][16];
        bit           guard_present;
        logic [15:0]  guard;
        bit           altered;
        bit           late;
        int           allowed;
        longint       counted;
        longint       expirable_at;
        longint       low;
        longint       high;
        longint       complete_edge;
        longint       complete_stalls;
    endclass

    class Packet;
        int           kind;
        int           key;
        int           offset;
        logic [63:0]  lba;
        logic [15:0]  tag;
        logic [7:0]   cmd;
        bit           no_sop;
        logic [127:0] key1;
        logic [127:0] key2;
        int           extra_beats;
        byte unsigned payload [];
        int           gap;
        string        label;
        Track         sector [];
        bit           resolved [];
        longint       presented;
        longint       accepted_edge;
        longint       accepted_pkt;
        bit           done;
    endclass

    // AES-128 (FIPS-197), XTS (IEEE Std 1619) and T10-DIF CRC
    class Cipher;

        static byte unsigned sbox [256];

        static function byte unsigned gf_multiply(byte unsigned a, byte unsigned b);
            byte unsigned product = 0;
            for (int i = 0; i < 8; i++) begin
                if (b[0])
                    product = product ^ a;
                a = (a[7]) ? ((a << 1) ^ 8'h1b) : (a << 1);
                b = b >> 1;
            end
            return product;
        endfunction

        static function byte unsigned rotate_left(byte unsigned value, int amount);
            return (value << amount) | (value >> (8 - amount));
        endfunction

        // Build the S-box from the field inverse and the affine map
        static function void build_sbox();
            for (int x = 0; x < 256; x++) begin
                byte unsigned inverse = 0;
                byte unsigned power = 1;
                if (x != 0) begin
                    for (int k = 0; k < 254; k++)
                        power = gf_multiply(power, byte'(x));
                    inverse = power;
                end
                sbox[x] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                          ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
            end
        endfunction

        static function logic [127:0] aes_encrypt(logic [127:0] key, logic [127:0] block);
            byte unsigned round_key [11][16];
            byte unsigned state [16];
            byte unsigned shifted [16];
            byte unsigned rcon = 8'h01;

            // Expand the key
            for (int i = 0; i < 16; i++)
                round_key[0][i] = key[8*i +: 8];
            for (int r = 1; r <= 10; r++) begin
                byte unsigned t [4];
                for (int i = 0; i < 4; i++)
                    t[i] = sbox[round_key[r-1][12 + ((i + 1) % 4)]];
                t[0] = t[0] ^ rcon;
                rcon = gf_multiply(rcon, 8'h02);
                for (int i = 0; i < 4; i++)
                    round_key[r][i] = round_key[r-1][i] ^ t[i];
                for (int i = 4; i < 16; i++)
                    round_key[r][i] = round_key[r-1][i] ^ round_key[r][i-4];
            end

            // Run the rounds
            for (int i = 0; i < 16; i++)
                state[i] = block[8*i +: 8] ^ round_key[0][i];
            for (int r = 1; r <= 10; r++) begin
                for (int c = 0; c < 4; c++)
                    for (int row = 0; row < 4; row++)
                        shifted[row + 4*c] = sbox[state[row + 4*((c + row) % 4)]];
                if (r < 10) begin
                    for (int c = 0; c < 4; c++) begin
                        byte unsigned a0 = shifted[4*c];
                        byte unsigned a1 = shifted[4*c+1];
                        byte unsigned a2 = shifted[4*c+2];
                        byte unsigned a3 = shifted[4*c+3];
                        shifted[4*c]   = gf_multiply(a0, 2) ^ gf_multiply(a1, 3) ^ a2 ^ a3;
                        shifted[4*c+1] = a0 ^ gf_multiply(a1, 2) ^ gf_multiply(a2, 3) ^ a3;
                        shifted[4*c+2] = a0 ^ a1 ^ gf_multiply(a2, 2) ^ gf_multiply(a3, 3);
                        shifted[4*c+3] = gf_multiply(a0, 3) ^ a1 ^ a2 ^ gf_multiply(a3, 2);
                    end
                end
                for (int i = 0; i < 16; i++)
                    state[i] = shifted[i] ^ round_key[r][i];
            end

            for (int i = 0; i < 16; i++)
                block[8*i +: 8] = state[i];
            return block;
        endfunction

        static function logic [127:0] multiply_alpha(logic [127:0] tweak);
            return {tweak[126:0], 1'b0} ^ (tweak[127] ? 128'h87 : 128'h0);
        endfunction

        // Encrypt the first granules of one data unit
        static function void xts_encrypt(logic [127:0] key1, logic [127:0] key2, logic [63:0] unit,
                                            SectorData sector, int granules);
            logic [127:0] tweak = aes_encrypt(key2, {64'h0, unit});
            for (int j = 0; j < granules; j++) begin
                logic [127:0] block;
                for (int i = 0; i < 16; i++)
                    block[8*i +: 8] = sector.plain[16*j + i];
                block = aes_encrypt(key1, block ^ tweak) ^ tweak;
                for (int i = 0; i < 16; i++)
                    sector.cipher[16*j + i] = block[8*i +: 8];
                tweak = multiply_alpha(tweak);
            end
        endfunction

        static function logic [15:0] crc16_byte(logic [15:0] crc, byte unsigned value);
            crc = crc ^ {value, 8'h00};
            for (int i = 0; i < 8; i++)
                crc = crc[15] ? ((crc << 1) ^ 16'h8bb7) : (crc << 1);
            return crc;
        endfunction

        static function logic [15:0] crc16_sector(SectorData sector);
            logic [15:0] crc = 16'h0;
            for (int i = 0; i < 512; i++)
                crc = crc16_byte(crc, sector.plain[i]);
            return crc;
        endfunction

        // Check the functions against published vectors

    endclass

    // Stimulus builders
    class Stimulus;

        static function string identity(logic [15:0] tag, logic [7:0] cmd, logic [63:0] lba);
            return $sformatf("%h/%h/%h", tag, cmd, lba);
        endfunction

        static longint unsigned random_state = 64'h1;
        static SectorData truth [string];
        static logic [127:0] build_key1 [64];
        static logic [127:0] build_key2 [64];
        static int next_tag = 1;

        static function int unsigned random32();
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            return random_state[63:32];
        endfunction

        static function int random_range(int low, int high);
            return low + int'(random32() % (high - low + 1));
        endfunction

        static function logic [127:0] random128();
            return {random32(), random32(), random32(), random32()};
        endfunction

        static function SectorData make_sector(logic [15:0] tag, logic [7:0] cmd, logic [63:0] lba, int key);
            SectorData sector = new;
            sector.tag = tag;
            sector.cmd = cmd;
            sector.lba = lba;
            sector.key = key;
            for (int i = 0; i < 512; i++)
                sector.plain[i] = byte'(random32());
            Cipher::xts_encrypt(build_key1[key], build_key2[key], lba, sector, 32);
            sector.crc = Cipher::crc16_sector(sector);
            truth[identity(tag, cmd, lba)] = sector;
            return sector;
        endfunction

        static function logic [15:0] new_tag();
            next_tag++;
            return 16'(next_tag * 37 + 5);
        endfunction

        static function logic [63:0] new_lba();
            return {8'h00, random32(), random32()} & 64'h00ff_ffff_ffff_ff00;
        endfunction

        // Data packet over bytes [start, start + length) of the run from lba
        static function Packet data_packet(logic [15:0] tag, logic [7:0] cmd, int key, logic [63:0] lba,
                                              int start, int length, int alter_low = 0, int alter_high = 0);
            Packet packet = new;
            packet.kind = DATA;
            packet.key = key;
            packet.tag = tag;
            packet.cmd = cmd;
            packet.lba = lba + 64'(start / 512);
            packet.offset = start % 512;
            packet.payload = new[length];
            for (int p = 0; p < length; p++) begin
                int position = start + p;
                string id = identity(tag, cmd, lba + 64'(position / 512));
                if (!truth.exists(id))
                    packet.payload[p] = byte'(random32());
                else
                    packet.payload[p] = truth[id].cipher[position % 512];
                if (position >= alter_low && position < alter_high)
                    packet.payload[p] = packet.payload[p] ^ 8'h5a;
            end
            packet.label = $sformatf("data %s +%0d len %0d", identity(tag, cmd, lba), start, length);
            return packet;
        endfunction

        // PI packet for count sectors from lba
        static function Packet pi_packet(logic [15:0] tag, logic [7:0] cmd, int key, logic [63:0] lba,
                                            int count, int bad_index = -1);
            Packet packet = new;
            packet.kind = PI;
            packet.key = key;
            packet.tag = tag;
            packet.cmd = cmd;
            packet.lba = lba;
            packet.offset = random_range(0, 511);
            packet.payload = new[8 * count];
            for (int k = 0; k < count; k++) begin
                string id = identity(tag, cmd, lba + 64'(k));
                logic [15:0] guard = truth.exists(id) ? truth[id].crc : 16'(random32());
                if (k == bad_index)
                    guard = guard ^ 16'h0100;
                packet.payload[8*k] = guard[15:8];
                packet.payload[8*k+1] = guard[7:0];
                for (int i = 2; i < 8; i++)
                    packet.payload[8*k+i] = byte'(random32());
            end
            packet.label = $sformatf("pi %s x%0d", identity(tag, cmd, lba), count);
            return packet;
        endfunction

        static function Packet key_packet(int index, int extra = 0);
            Packet packet = new;
            build_key1[index] = random128();
            build_key2[index] = random128();
            packet.kind = KEY_LOAD;
            packet.key = index;
            packet.key1 = build_key1[index];
            packet.key2 = build_key2[index];
            packet.extra_beats = extra;
            packet.payload = new[32 * (1 + extra)];
            packet.label = $sformatf("key load %0d", index);
            return packet;
        endfunction

        static function Packet reserved_packet(logic [15:0] tag, logic [7:0] cmd, int key, logic [63:0] lba, int length);
            Packet packet = data_packet(tag, cmd, key, lba, 0, length);
            packet.kind = RESERVED;
            for (int p = 0; p < length; p++)
                packet.payload[p] = byte'(random32());
            packet.label = "reserved";
            return packet;
        endfunction

    endclass

    function automatic int unsigned random32();
        return Stimulus::random32();
    endfunction

    function automatic int random_range(int low, int high);
        return Stimulus::random_range(low, high);
    endfunction

    function automatic SectorData make_sector(logic [15:0] tag, logic [7:0] cmd, logic [63:0] lba, int key);
        return Stimulus::make_sector(tag, cmd, lba, key);
    endfunction

    function automatic logic [15:0] new_tag();
        return Stimulus::new_tag();
    endfunction

    function automatic logic [63:0] new_lba();
        return Stimulus::new_lba();
    endfunction

    function automatic Packet data_packet(logic [15:0] tag, logic [7:0] cmd, int key, logic [63:0] lba,
                                          int start, int length, int alter_low = 0, int alter_high = 0);
        return Stimulus::data_packet(tag, cmd, key, lba, start, length, alter_low, alter_high);
    endfunction

    function automatic Packet pi_packet(logic [15:0] tag, logic [7:0] cmd, int key, logic [63:0] lba,
                                        int count, int bad_index = -1);
        return Stimulus::pi_packet(tag, cmd, key, lba, count, bad_index);
    endfunction

    function automatic Packet key_packet(int index, int extra = 0);
        return Stimulus::key_packet(index, extra);
    endfunction

    function automatic Packet reserved_packet(logic [15:0] tag, logic [7:0] cmd, int key, logic [63:0] lba, int length);
        return Stimulus::reserved_packet(tag, cmd, key, lba, length);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
        else if (errors == 41)
            $display("ERROR at %0.1f ns: further errors are counted but not printed", $realtime);
    endfunction

    task automatic known_answers();
        logic [127:0] block;
        SectorData unit = new;
        logic [255:0] xts_expected;
        logic [15:0] crc = 16'h0;
        string digits = "123456789";
        bit bad = 1'b0;

        // FIPS-197 Appendix C.1
        block = Cipher::aes_encrypt(128'h0f0e0d0c0b0a09080706050403020100, 128'hffeeddccbbaa99887766554433221100);
        if (block != 128'h5ac5b47080b7cdd830047b6ad8e0c469) begin
            fail($sformatf("AES-128 known answer: got %h", block));
            bad = 1'b1;
        end

        // IEEE Std 1619 Annex B, vector 1
        xts_expected = 256'h917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e;
        for (int i = 0; i < 512; i++)
            unit.plain[i] = 8'h00;
        Cipher::xts_encrypt(128'h0, 128'h0, 64'h0, unit, 2);
        for (int i = 0; i < 32; i++)
            if (unit.cipher[i] != xts_expected[255 - 8*i -: 8])
                bad = 1'b1;
        if (bad)
            fail("XTS-AES-128 known answer mismatch");

        // CRC check value
        for (int i = 0; i < 9; i++)
            crc = Cipher::crc16_byte(crc, digits[i]);
        if (crc != 16'hd0db)
            fail($sformatf("CRC-16 check value: got %h", crc));
        $display("known answers: AES-128, XTS-AES-128 and CRC-16 %s", (errors == 0) ? "match" : "FAIL");
    endtask

    // Model state
    Track        tracks [$];
    string       history [$];
    bit          key_valid [64];
    int          order_count = 0;
    int          fragments_used = 0;
    int          fragments_dropped = 0;
    int          released_count [string];
    int          records = 0;
    longint      release_wait = 0;
    longint      record_edges [$];
    int          record_status [$];
    string       record_ids [$];

    // Ingress driver state
    Packet       ingress_queue [$];
    Packet       ingress_packet = null;
    int          ingress_beat = 0;
    int          ingress_gap = 0;
    int          idle_percent = 0;

    // DMA side state
    int          dma_ready_percent = 100;
    bit          dma_hold_low = 1'b0;
    Track        record_track = null;
    int          record_beat = 0;
    int          record_state = 0;
    bit          held_valid = 1'b0;
    logic [511:0] held_data;
    logic [15:0] held_tag;
    logic [63:0] held_lba;
    logic [2:0]  held_status;
    logic        held_first;
    logic        held_last;

    // Hold dma_ready low for every clk_dma edge before this clk_pkt edge number, and note the last clk_dma edge
    longint      dma_ready_from = 0;
    longint      dma_edge = 0;

    // Clock phase state
    longint      core_edges = 0;
    longint      phase = -1;
    longint      pkt_count = 0;
    bit          paused = 1'b0;

    // Samples just before each edge
    logic         sample_tready = 1'b0;
    logic         sample_valid = 1'b0;
    logic [511:0] sample_data = '0;
    logic         sample_first = 1'b0;
    logic         sample_last = 1'b0;
    logic [15:0]  sample_tag = '0;
    logic [63:0]  sample_lba = '0;
    logic [2:0]   sample_status = '0;
    longint       valid_rise_edge = -1;
    int           tready_changes = 0;
    int           dma_changes = 0;

    // Reset observation
    bit          reset_low = 1'b0;
    realtime     reset_fall = 0.0;

    // The synchronizer keeps every domain in reset for two clk_core edges after the pins rise
    realtime     reset_rise = 0.0;
    bit          reset_applied = 1'b1;

    // Flops start in any state, so the DMA link is judged only once the first reset has acted
    bit          started = 1'b0;

    // Sectors opened by their PI alone
    SectorData   filler_sectors [$];
    int          burst_filler = 0;
    int          burst_granule = 0;

    // Figures
    longint      beats_accepted = 0;
    longint      beats_held = 0;
    longint      beats_idle = 0;

    // Last piece of each sector to its record, in counted clk_pkt cycles
    longint      stalled_cycles = 0;
    longint      last_piece_longest = -1;
    int          last_piece_sectors = 0;
    string       last_piece_sector = "";

    function automatic string identity(logic [15:0] tag, logic [7:0] cmd, logic [63:0] lba);
        return Stimulus::identity(tag, cmd, lba);
    endfunction

    function automatic void send(Packet packet, int gap = 0);
        packet.gap = gap;
        ingress_queue.push_back(packet);
    endfunction

    // Whole sector with its PI in front
    function automatic SectorData send_sector(int key, int pi_first = 1, int gap = 0);
        SectorData sector = make_sector(new_tag(), 8'(random32()), new_lba(), key);
        if (pi_first != 0)
            send(pi_packet(sector.tag, sector.cmd, key, sector.lba, 1), gap);
        send(data_packet(sector.tag, sector.cmd, key, sector.lba, 0, 512), (pi_first != 0) ? 0 : gap);
        if (pi_first == 0)
            send(pi_packet(sector.tag, sector.cmd, key, sector.lba, 1));
        return sector;
    endfunction

    // Commands of several sectors

    class Command;
        logic [15:0] tag;
        logic [7:0]  cmd;
        logic [63:0] lba;
        int          key;
        int          sectors;
        int          sent;
        int          pi_sent;
    endclass

    function automatic Command new_command(int key, int sectors);
        Command command = new;
        command.tag = new_tag();
        command.cmd = 8'(random32());
        command.lba = new_lba();
        command.key = key;
        command.sectors = sectors;
        command.sent = 0;
        command.pi_sent = 0;
        for (int s = 0; s < sectors; s++)
            void'(make_sector(command.tag, command.cmd, command.lba + 64'(s), key));
        return command;
    endfunction

    function automatic bit command_done(Command command);
        return command.sent >= 512 * command.sectors;
    endfunction

    // Next packet of a command, its PI before or after it
    function automatic void command_packet(Command command, int length, bit pi_before, int overlap = 0,
                                           bit alter = 0, int gap = 0);
        int total = 512 * command.sectors;
        int start = command.sent - overlap;
        int stop = command.sent + length;
        int last_sector;
        int alter_high = 0;
        Packet data;
        Packet tuples = null;
        if (stop > total)
            stop = total;
        if (start < 0)
            start = 0;
        if (alter && (start % 16) != 0 && (start / 16) == (command.sent / 16) && (command.sent % 16) != 0)
            alter_high = command.sent;
        data = data_packet(command.tag, command.cmd, command.key, command.lba, start, stop - start, start, alter_high);
        last_sector = (stop - 1) / 512;
        if (last_sector >= command.pi_sent)
            tuples = pi_packet(command.tag, command.cmd, command.key, command.lba + 64'(command.pi_sent),
                               last_sector + 1 - command.pi_sent);
        if (pi_before && tuples != null) begin
            send(tuples, gap);
            send(data);
        end else begin
            send(data, gap);
            if (tuples != null)
                send(tuples);
        end
        command.sent = stop;
        command.pi_sent = last_sector + 1;
    endfunction

    // Limit a copy to sectors that are open or among the latest half of the history
    // An older sector could leave the history before the copy is accepted and then open again.
    function automatic int copy_length(Command command, int wanted);
        int start = command.sent - wanted;
        string id;
        if (start < 0)
            start = 0;
        id = identity(command.tag, command.cmd, command.lba + 64'(start / 512));
        if (find_live(id) != null)
            return command.sent - start;
        for (int i = history.size() - 1; i >= 0 && i >= history.size() - NUM_SLOTS / 2; i--)
            if (history[i] == id)
                return command.sent - start;
        return command.sent % 512;
    endfunction

    // Model of the specified behaviour

    function automatic Track find_live(string id);
        foreach (tracks[i])
            if (tracks[i].id == id)
                return tracks[i];
        return null;
    endfunction

    function automatic bit in_history(string id);
        foreach (history[i])
            if (history[i] == id)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void release_fragments(Track track);
        for (int g = 0; g < 32; g++)
            if (track.fragment_mask[g] != 16'h0) begin
                track.fragment_mask[g] = 16'h0;
                fragments_used--;
            end
    endfunction

    function automatic void decide(Track track, int status, longint low, longint high);
        track.state = DECIDED;
        track.allowed = 1 << status;
        track.low = low;
        track.high = high;
        if (track.late) begin
            track.allowed = track.allowed | (1 << TIMED_OUT);
            track.low = track.expirable_at;
        end

        // Give back the sector's fragment entries, since its later pieces are dropped at ingress
        release_fragments(track);
    endfunction

    // Find or open the sector of a data or PI piece
    function automatic Track resolve(Packet packet, logic [63:0] lba);
        string id = identity(packet.tag, packet.cmd, lba);
        Track track = find_live(id);
        if (track != null)
            return (track.state == OPEN) ? track : null;
        if (in_history(id))
            return null;
        if (!Stimulus::truth.exists(id) && key_valid[packet.key]) begin
            fail($sformatf("bench: sector %s opened without stimulus data", id));
            return null;
        end
        track = new;
        track.id = id;
        track.tag = packet.tag;
        track.lba = lba;
        track.key = packet.key;
        track.data = Stimulus::truth.exists(id) ? Stimulus::truth[id] : null;
        track.state = OPEN;
        track.order = order_count++;
        track.counted = 0;
        track.expirable_at = -1;
        track.complete_edge = -1;
        tracks.push_back(track);
        if (!key_valid[packet.key]) begin
            decide(track, KEY_NOT_LOADED, pkt_count, pkt_count + DECIDE_SLACK);
            return null;
        end
        return track;
    endfunction

    function automatic void note_late(Track track);
        if (track.counted >= TIMEOUT_MIN)
            track.late = 1'b1;
    endfunction

    function automatic void check_complete(Track track);
        int status;
        if (track == null || track.state != OPEN)
            return;
        if (track.done_mask != 32'hffff_ffff || !track.guard_present)
            return;
        status = (track.altered || track.guard != track.data.crc) ? GUARD_MISMATCH : VERIFIED;
        decide(track, status, pkt_count, pkt_count + ORDER_DISTANCE - 1);
        track.complete_edge = core_edges;
        track.complete_stalls = stalled_cycles;
    endfunction

    function automatic void accept_granule(Track track, int granule, Packet packet, int first_position);
        // Return the entry of an earlier partial of this granule
        if (track.fragment_mask[granule] != 16'h0) begin
            track.fragment_mask[granule] = 16'h0;
            fragments_used--;
        end

        if (track.done_mask[granule])
            return;
        track.done_mask[granule] = 1'b1;
        for (int i = 0; i < 16; i++)
            if (packet.payload[first_position + i] != track.data.cipher[16*granule + i])
                track.altered = 1'b1;
    endfunction

    function automatic void merge_fragment(Track track, int granule, int low, int high, Packet packet, int first_position);
        // Drop a partial of a granule that is already whole, without an entry
        if (track.done_mask[granule])
            return;

        // Drop a new partial when every fragment entry is taken
        if (track.fragment_mask[granule] == 16'h0) begin
            if (fragments_used == NUM_SLOTS) begin
                fragments_dropped++;
                if (verbose)
                    $display("fragment of %s granule %0d dropped, buffer full", track.id, granule);
                return;
            end
            fragments_used++;
        end
        for (int i = low; i < high; i++) begin
            if (!track.fragment_mask[granule][i]) begin
                track.fragment_mask[granule][i] = 1'b1;
                track.fragment_bytes[granule][i] = packet.payload[first_position + i - low];
            end
        end
        if (track.fragment_mask[granule] == 16'hffff) begin
            track.fragment_mask[granule] = 16'h0;
            fragments_used--;
            track.done_mask[granule] = 1'b1;
            for (int i = 0; i < 16; i++)
                if (track.fragment_bytes[granule][i] != track.data.cipher[16*granule + i])
                    track.altered = 1'b1;
        end
    endfunction

    function automatic void model_data_beat(Packet packet, int beat);
        int length = packet.payload.size();
        int run_low = packet.offset;
        int run_high = packet.offset + length;
        int beat_low = packet.offset + 32 * beat;
        int beat_high = beat_low + 32;
        if (beat_high > run_high)
            beat_high = run_high;

        // Open sectors first touched by this beat
        for (int s = beat_low / 512; s <= (beat_high - 1) / 512; s++) begin
            if (!packet.resolved[s]) begin
                packet.resolved[s] = 1'b1;
                packet.sector[s] = resolve(packet, packet.lba + 64'(s));
            end
        end

        // Apply granule pieces that end in this beat
        for (int g = beat_low / 16; g <= (beat_high - 1) / 16; g++) begin
            int piece_low = (16 * g > run_low) ? 16 * g : run_low;
            int piece_high = (16 * g + 16 < run_high) ? 16 * g + 16 : run_high;
            Track track = packet.sector[g / 32];
            if (piece_high - 1 < beat_low || piece_high - 1 >= beat_high)
                continue;
            if (track == null || track.state != OPEN)
                continue;
            note_late(track);
            if (piece_high - piece_low == 16)
                accept_granule(track, g % 32, packet, piece_low - run_low);
            else
                merge_fragment(track, g % 32, piece_low - 16 * g, piece_high - 16 * g, packet, piece_low - run_low);
        end

        for (int s = beat_low / 512; s <= (beat_high - 1) / 512; s++)
            check_complete(packet.sector[s]);
    endfunction

    function automatic void model_pi_beat(Packet packet, int beat);
        int count = packet.payload.size() / 8;
        for (int k = 4 * beat; k < 4 * beat + 4 && k < count; k++) begin
            Track track = resolve(packet, packet.lba + 64'(k));
            if (track == null)
                continue;
            note_late(track);
            if (!track.guard_present) begin
                track.guard_present = 1'b1;
                track.guard = {packet.payload[8*k], packet.payload[8*k+1]};
            end
            check_complete(track);
        end
    endfunction

    function automatic void model_key_load(Packet packet);
        key_valid[packet.key] = 1'b1;
        foreach (tracks[i])
            if (tracks[i].state == OPEN && tracks[i].key == packet.key)
                decide(tracks[i], KEY_RELOADED, pkt_count, pkt_count + DECIDE_SLACK);
    endfunction

    function automatic void model_beat(Packet packet, int beat);
        if (packet.no_sop)
            return;
        case (packet.kind)
            DATA: model_data_beat(packet, beat);
            PI: model_pi_beat(packet, beat);
            KEY_LOAD: if (beat == 0) model_key_load(packet);
            default: ;
        endcase
    endfunction

    // Count timers on one clk_pkt cycle
    function automatic void model_timers(bit stalled);
        bit overdue = 1'b0;
        if (stalled)
            stalled_cycles++;
        foreach (tracks[i]) begin
            Track track = tracks[i];
            if (track.state == OPEN) begin
                if (!stalled)
                    track.counted++;
                if (track.counted == TIMEOUT_MIN)
                    track.expirable_at = pkt_count;

                // Decide an expiry once its latest tick has passed
                // The tick comes anywhere from TIMEOUT_MIN to TIMEOUT_MAX counted cycles after the sector opened,
                // so until then the sector stays open and keeps its fragment entries, unless its record is seen first.
                if (track.counted >= TIMEOUT_MAX + DECIDE_SLACK) begin
                    track.late = 1'b0;
                    decide(track, TIMED_OUT, track.expirable_at, pkt_count);
                end
            end else if (!stalled && pkt_count > track.high) begin
                overdue = 1'b1;
            end
        end

        // Overdue records must keep coming while the link is free
        release_wait = overdue ? release_wait + 1 : 0;
        if (release_wait > RELEASE_SLACK) begin
            fail($sformatf("%0d decided sectors not released, oldest %s", tracks.size(), tracks[0].id));
            release_wait = -1000000;
        end
    endfunction

    // Discard everything that a reset clears
    function automatic void model_reset();
        foreach (tracks[i])
            release_fragments(tracks[i]);
        tracks.delete();
        history.delete();
        for (int k = 0; k < 64; k++)
            key_valid[k] = 1'b0;
        fragments_used = 0;
        record_track = null;
        record_state = 0;
        held_valid = 1'b0;
        ingress_packet = null;
        ingress_queue.delete();
        s_axis_tvalid = 1'b0;
    endfunction

    // DMA records

    function automatic void record_done(Track track, int status);
        int index = -1;
        foreach (tracks[i])
            if (tracks[i] == track)
                index = i;
        if (index >= 0)
            tracks.delete(index);

        // Give back the entries of a sector whose expiry came before the model decided it
        release_fragments(track);
        history.push_back(track.id);
        while (history.size() > NUM_SLOTS)
            void'(history.pop_front());
        if (!released_count.exists(track.id))
            released_count[track.id] = 0;
        released_count[track.id]++;
        if (verbose)
            $display("record %0d: %s status %0d at clk_pkt %0d", records, track.id, status, pkt_count);
        record_ids.push_back(track.id);
        record_status.push_back(status);
        records++;
        release_wait = 0;
    endfunction

    // Decide an open sector whose status 4 record waits on the link
    // The stall stops the model's timer short of the latest expiry tick, while the record shows that the tick
    // has come. The record is matched as dma_beat matches it.
    function automatic void expiry_seen(logic [15:0] tag, logic [63:0] lba);
        Track found = null;
        foreach (tracks[i])
            if (tracks[i].tag == tag && tracks[i].lba == lba && (found == null || tracks[i].order < found.order))
                found = tracks[i];
        if (found != null && found.state == OPEN && found.counted >= TIMEOUT_MIN) begin
            if (verbose)
                $display("status 4 record of %s waits on the link at clk_pkt %0d", found.id, pkt_count);
            decide(found, TIMED_OUT, found.expirable_at, pkt_count);
        end
    endfunction

    // Time a record from the beat that completed its sector
    // The sector's timer stops before the record is offered, so this wait is an upper bound on the timer's.
    function automatic void time_last_piece(Track track);
        longint cycles;
        if (track.complete_edge < 0) begin
            fail($sformatf("bench: sector %s has a record but no completing beat to time it from", track.id));
            return;
        end
        cycles = (core_edges - track.complete_edge) / 2 - (stalled_cycles - track.complete_stalls);
        last_piece_sectors++;
        if (cycles > last_piece_longest) begin
            last_piece_longest = cycles;
            last_piece_sector = track.id;
        end
    endfunction

    function automatic void dma_beat(logic first, logic last, logic [15:0] tag, logic [63:0] lba,
                                     logic [2:0] status, logic [511:0] data);
        if (record_state == 0) begin
            Track found = null;
            int effective;
            if (!first) begin
                fail($sformatf("DMA beat without dma_first (tag %h lba %h)", tag, lba));
                return;
            end

            // Match the record to the oldest candidate of its identity
            foreach (tracks[i]) begin
                Track track = tracks[i];
                if (track.tag == tag && track.lba == lba) begin
                    if (found == null || track.order < found.order)
                        found = track;
                end
            end
            if (found == null) begin
                fail($sformatf("unexpected DMA record tag %h lba %h status %0d", tag, lba, status));
                record_state = (status == VERIFIED && !last) ? 2 : 0;
                record_track = null;
                record_beat = 1;
                return;
            end
            effective = found.allowed;
            if (found.state == OPEN)
                effective = (found.counted >= TIMEOUT_MIN) ? (1 << TIMED_OUT) : 0;
            if (status > 7 || !effective[status])
                fail($sformatf("sector %s released with status %0d, expected mask %b (counted %0d)",
                               found.id, status, effective[4:0], found.counted));
            else if (found.state == DECIDED && status <= GUARD_MISMATCH)
                time_last_piece(found);

            // Check the release order
            if (found.state == DECIDED) begin
                Track passed = null;
                int count = 0;
                foreach (tracks[i]) begin
                    if (tracks[i] != found && tracks[i].state == DECIDED && tracks[i].high < found.low) begin
                        count++;
                        if (passed == null || tracks[i].low < passed.low)
                            passed = tracks[i];
                    end
                end
                if (passed != null)
                    fail($sformatf("sector %s released ahead of %0d sectors decided at least %0d clk_pkt cycles earlier, oldest %s",
                                   found.id, count, ORDER_DISTANCE, passed.id));
            end
            record_edges.push_back(core_edges);
            record_track = found;
            record_beat = 0;
            record_state = (status == VERIFIED) ? 2 : 1;
            held_tag = tag;
        end

        // Check one beat
        if (record_state == 2) begin
            if (first != (record_beat == 0) || last != (record_beat == 7))
                fail($sformatf("verified record beat %0d has first %b last %b", record_beat, first, last));
            if (status != VERIFIED)
                fail($sformatf("status changed within a record: %0d", status));
            if (record_track != null) begin
                if (tag != record_track.tag || lba != record_track.lba)
                    fail("tag or lba changed within a record");
                for (int i = 0; i < 64; i++)
                    if (data[8*i +: 8] != record_track.data.plain[64*record_beat + i]) begin
                        fail($sformatf("sector %s beat %0d byte %0d: got %h expected %h", record_track.id,
                                       record_beat, i, data[8*i +: 8], record_track.data.plain[64*record_beat + i]));
                        break;
                    end
            end
            record_beat++;
            if (last || record_beat == 8) begin
                if (record_track != null)
                    record_done(record_track, VERIFIED);
                record_state = 0;
                record_track = null;
            end
        end else if (record_state == 1) begin
            if (!first || !last)
                fail($sformatf("error record with first %b last %b", first, last));
            if (data != '0)
                fail("error record with nonzero data");
            if (record_track != null)
                record_done(record_track, status);
            record_state = 0;
            record_track = null;
        end
    endfunction

    // Clock, phase and sampling

    // Count clk_core edges from the one that samples div_sync
    always @(posedge clk_core) begin
        core_edges++;
        if (div_sync)
            phase = 0;
        else if (phase >= 0)
            phase++;
    end

    // Sample outputs just before each edge and check where they change
    always @(negedge clk_core) begin
        bit tready_changed;
        bit dma_changed;
        tready_changed = (s_axis_tready !== sample_tready);
        dma_changed = (dma_valid !== sample_valid) || (dma_data !== sample_data) || (dma_first !== sample_first)
                      || (dma_last !== sample_last) || (dma_tag !== sample_tag) || (dma_lba !== sample_lba)
                      || (dma_status !== sample_status);
        if (phase > 0 && !paused && !test_mode) begin
            if (tready_changed) begin
                tready_changes++;
                if (phase % 2 != 1)
                    fail($sformatf("s_axis_tready changed at clk_core edge %0d after div_sync, not a clk_pkt edge", phase));
            end
            if (dma_changed) begin
                dma_changes++;
                if (phase % 4 != 1)
                    fail($sformatf("dma outputs changed at clk_core edge %0d after div_sync, not a clk_dma edge", phase));
            end
            if (dma_valid && !sample_valid)
                valid_rise_edge = core_edges;
            if ((reset_low || $realtime < reset_rise + 2.0 * period_ns)
                && $realtime >= reset_fall + 4.0 * RESET_OUTPUT_DMA_CYCLES * period_ns) begin
                if (s_axis_tready !== 1'b0)
                    fail("s_axis_tready high while a reset pin is low");
                if (dma_valid !== 1'b0)
                    fail("dma_valid high while a reset pin is low");
            end
            if ($isunknown({s_axis_tready, dma_valid}) && reset_applied)
                fail("s_axis_tready or dma_valid unknown after reset");
        end
        sample_tready = s_axis_tready;
        sample_valid = dma_valid;
        sample_data = dma_data;
        sample_first = dma_first;
        sample_last = dma_last;
        sample_tag = dma_tag;
        sample_lba = dma_lba;
        sample_status = dma_status;
    end

    // Ingress driver

    function automatic int packet_beats(Packet packet);
        if (packet.kind == KEY_LOAD)
            return 1 + packet.extra_beats;
        return (packet.payload.size() + 31) / 32;
    endfunction

    function automatic void drive_beat(Packet packet, int beat);
        logic [255:0] data;
        logic [31:0] keep;
        logic [105:0] user;
        int beats = packet_beats(packet);
        int length = packet.payload.size();
        for (int i = 0; i < 8; i++)
            data[32*i +: 32] = random32();
        keep = '0;
        for (int i = 0; i < 32; i++) begin
            if (32 * beat + i < length) begin
                data[8*i +: 8] = packet.payload[32*beat + i];
                keep[i] = 1'b1;
            end
        end
        if (packet.kind == KEY_LOAD && beat == 0) begin
            data = {packet.key2, packet.key1};
            keep = random32();
        end
        user = {random32(), random32(), random32(), random32()};
        if (beat == 0)
            user = {packet.cmd, packet.tag, packet.lba, 9'(packet.offset), 6'(packet.key), 2'(packet.kind), !packet.no_sop};
        else
            user[0] = random32() % 2;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tkeep = keep;
        s_axis_tlast = (beat == beats - 1);
        s_axis_tuser = user;
    endfunction

    function automatic void ingress_cycle(bit tready_before);
        if (s_axis_tvalid && tready_before)
            beats_accepted++;
        else if (s_axis_tvalid)
            beats_held++;
        else
            beats_idle++;

        // Take an accepted beat into the model
        if (s_axis_tvalid && tready_before && ingress_packet != null) begin
            model_beat(ingress_packet, ingress_beat);
            ingress_beat++;
            if (ingress_beat == packet_beats(ingress_packet)) begin
                ingress_packet.done = 1'b1;
                ingress_packet.accepted_edge = core_edges;
                ingress_packet.accepted_pkt = pkt_count;
                ingress_packet = null;
            end
            s_axis_tvalid = 1'b0;
        end

        // Hold an offered beat
        if (s_axis_tvalid)
            return;

        // Start the next packet after its gap
        if (ingress_packet == null) begin
            if (reset_low || ingress_queue.size() == 0)
                return;
            if (ingress_gap < ingress_queue[0].gap) begin
                ingress_gap++;
                return;
            end
            ingress_gap = 0;
            ingress_packet = ingress_queue.pop_front();
            ingress_beat = 0;
            ingress_packet.presented = pkt_count;
            ingress_packet.sector = new[(ingress_packet.offset + ingress_packet.payload.size()) / 512 + 1];
            ingress_packet.resolved = new[(ingress_packet.offset + ingress_packet.payload.size()) / 512 + 1];
        end

        // Offer a beat or an idle cycle
        if (idle_percent > 0 && random_range(1, 100) <= idle_percent)
            return;
        drive_beat(ingress_packet, ingress_beat);
    endfunction

    // DMA receiver

    function automatic void dma_cycle(bit ready_before);
        // Hold rule
        if (held_valid && !reset_low) begin
            if (!sample_valid || sample_data !== held_data || sample_tag !== held_tag || sample_lba !== held_lba
                || sample_status !== held_status || sample_first !== held_first || sample_last !== held_last)
                fail("dma outputs changed while dma_valid waited for dma_ready");
        end
        held_valid = sample_valid && !ready_before;
        held_data = sample_data;
        held_tag = sample_tag;
        held_lba = sample_lba;
        held_status = sample_status;
        held_first = sample_first;
        held_last = sample_last;

        // Take a waiting status 4 record as its sector's expiry
        if (sample_valid && !ready_before && sample_first && sample_status == TIMED_OUT && !reset_low)
            expiry_seen(sample_tag, sample_lba);

        // Accepted beat
        if (sample_valid && ready_before)
            dma_beat(sample_first, sample_last, sample_tag, sample_lba, sample_status, sample_data);

        // Next ready
        // This runs before the edge's clk_pkt count, and the block samples dma_ready at the next clk_dma edge,
        // which is clk_pkt edge pkt_count + 3.
        if (dma_hold_low || pkt_count + 3 < dma_ready_from)
            dma_ready = 1'b0;
        else
            dma_ready = (random_range(1, 100) <= dma_ready_percent);
    endfunction

    // One process for every edge keeps the model's order fixed
    initial begin : edge_loop
        forever begin
            bit ready_before;
            bit tready_before;
            @(posedge clk_core);
            #(DRIVE_DELAY);
            if (phase <= 0 || paused)
                continue;
            ready_before = dma_ready;
            tready_before = sample_tready;
            if (reset_low && !reset_applied && $realtime >= reset_fall + 4.0 * RESET_OUTPUT_DMA_CYCLES * period_ns) begin
                model_reset();
                reset_applied = 1'b1;
                started = 1'b1;
            end
            if (phase % 4 == 1 && started) begin
                dma_edge = pkt_count + 1;
                dma_cycle(ready_before);
            end
            if (phase % 2 == 1) begin
                pkt_count++;
                model_timers(sample_valid && !ready_before);
                ingress_cycle(tready_before);
            end
        end
    end

    // Sequencing helpers

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
        #(DRIVE_DELAY);
    endtask

    task automatic wait_pkt(int cycles);
        longint target = pkt_count + cycles;
        while (pkt_count < target)
            @(posedge clk_core);
        #(DRIVE_DELAY);
    endtask

    function automatic bit ingress_idle();
        return ingress_queue.size() == 0 && ingress_packet == null && !s_axis_tvalid;
    endfunction

    task automatic wait_ingress(int limit = 200000);
        longint start = pkt_count;
        while (!ingress_idle()) begin
            @(posedge clk_core);
            if (pkt_count - start > limit) begin
                fail("ingress did not accept its packets in time");
                break;
            end
        end
        wait_pkt(1);
    endtask

    // Wait until every modelled sector has its record
    task automatic wait_records(int limit = 20000);
        longint start = pkt_count;
        wait_ingress(limit);
        while (tracks.size() != 0 || record_state != 0) begin
            @(posedge clk_core);
            if (pkt_count - start > limit) begin
                fail($sformatf("%0d sectors still without a record, first %s", tracks.size(),
                               (tracks.size() > 0) ? tracks[0].id : "-"));
                break;
            end
        end
        wait_pkt(2);
    endtask

    task automatic wait_released(string id, int limit = 20000);
        longint start = pkt_count;
        while (!released_count.exists(id)) begin
            @(posedge clk_core);
            if (pkt_count - start > limit) begin
                fail($sformatf("sector %s not released", id));
                break;
            end
        end
    endtask

    task automatic wait_accepted(Packet packet, int limit = 20000);
        longint start = pkt_count;
        while (!packet.done) begin
            @(posedge clk_core);
            if (pkt_count - start > limit) begin
                fail($sformatf("packet %s not accepted", packet.label));
                break;
            end
        end
    endtask

    // Hold the chosen pins low for a number of clk_core cycles
    task automatic pulse_reset(bit core, bit pkt, bit dma, int cycles);
        @(posedge clk_core);
        #(DRIVE_DELAY);
        reset_fall = $realtime;
        reset_low = 1'b1;
        reset_applied = 1'b0;
        rst_core_n = !core;
        rst_pkt_n = !pkt;
        rst_dma_n = !dma;
        repeat (cycles) @(posedge clk_core);
        #(DRIVE_DELAY);
        if (!reset_applied) begin
            model_reset();
            reset_applied = 1'b1;
        end
        rst_core_n = 1'b1;
        rst_pkt_n = 1'b1;
        rst_dma_n = 1'b1;
        reset_low = 1'b0;
        reset_rise = $realtime;
    endtask

    // Pulse div_sync so that it is sampled at an edge of the given index modulo 4
    task automatic pulse_div_sync(int edge_mod);
        do
            @(posedge clk_core);
        while (phase >= 0 && ((phase + 1) % 4) != edge_mod);
        #(DRIVE_DELAY);
        div_sync = 1'b1;
        @(posedge clk_core);
        #(DRIVE_DELAY);
        div_sync = 1'b0;
    endtask

    function automatic void load_key(int index, int gap = 0);
        send(key_packet(index), gap);
    endfunction

    // Open sectors with their PI only
    function automatic void open_fillers(int count, int key);
        for (int i = 0; i < count; i++) begin
            SectorData sector = make_sector(new_tag(), 8'(random32()), new_lba(), key);
            filler_sectors.push_back(sector);
            send(pi_packet(sector.tag, sector.cmd, key, sector.lba, 1));
        end
    endfunction

    // Send the first 31 granules of fillers in order, as lane load that frees no slot
    function automatic void send_burst(int granules);
        while (granules > 0) begin
            int count = 31 - burst_granule;
            if (count > granules)
                count = granules;
            send_granules(filler_sectors[burst_filler], burst_granule, count);
            granules -= count;
            burst_granule += count;
            if (burst_granule == 31) begin
                burst_filler++;
                burst_granule = 0;
            end
        end
    endfunction

    function automatic void complete_fillers();
        for (int f = 0; f < filler_sectors.size(); f++) begin
            if (f < burst_filler)
                send_granules(filler_sectors[f], 31, 1);
            else if (f == burst_filler)
                send_granules(filler_sectors[f], burst_granule, 32 - burst_granule);
            else
                send_granules(filler_sectors[f], 0, 32);
        end
        filler_sectors.delete();
        burst_filler = 0;
        burst_granule = 0;
    endfunction

    function automatic void send_granules(SectorData sector, int first, int count, int gap = 0);
        send(data_packet(sector.tag, sector.cmd, sector.key, sector.lba, 16 * first, 16 * count), gap);
    endfunction

    function automatic int count_status(int status);
        int count = 0;
        foreach (record_status[i])
            if (record_status[i] == status)
                count++;
        return count;
    endfunction

    function automatic string sector_id(SectorData sector);
        return identity(sector.tag, sector.cmd, sector.lba);
    endfunction

    function automatic int releases_of(SectorData sector);
        string id = sector_id(sector);
        return released_count.exists(id) ? released_count[id] : 0;
    endfunction

    function automatic int status_of(SectorData sector);
        string id = sector_id(sector);
        int status = -1;
        foreach (record_ids[i])
            if (record_ids[i] == id)
                status = record_status[i];
        return status;
    endfunction

    // Runs

    // Sustained traffic from interleaved commands
    task automatic run_workload();
        Command active [$];
        int planned = random_range(40, 52);
        int opened = 0;
        int first_index;
        int last_index;
        real cycles;

        for (int k = 0; k < 4; k++)
            load_key(k);
        wait_ingress();

        while (opened < planned || active.size() != 0) begin
            int pick;
            Command command;

            // Keep six commands open
            while (active.size() < 6 && opened < planned) begin
                int sectors = random_range(1, 6);
                if (sectors > planned - opened)
                    sectors = planned - opened;
                active.push_back(new_command(random_range(0, 3), sectors));
                opened += sectors;
            end

            // Next packet from a random command
            pick = random_range(0, active.size() - 1);
            command = active[pick];
            if (command.sectors <= 2 && command.sent % 512 == 0)
                command_packet(command, 512, random32() % 2);
            else
                command_packet(command, random_range(96, 1400), random32() % 2,
                               (random32() % 4 == 0) ? random_range(1, 40) : 0);
            if (command_done(command))
                active.delete(pick);
            while (ingress_queue.size() > 8)
                wait_pkt(1);
        end
        wait_records();

        // Steady state from the first quarter to the last eighth
        first_index = records / 4;
        last_index = records - 1 - records / 8;
        if (records < 16 || last_index <= first_index) begin
            fail("workload released too few sectors to measure");
        end else begin
            cycles = real'(record_edges[last_index] - record_edges[first_index]) / real'(last_index - first_index);
            $display("workload: %0d sectors released, records %0d to %0d measured", records, first_index, last_index);
            $display("workload: ingress beats accepted %0d, held by s_axis_tready %0d, idle %0d clk_pkt cycles",
                     beats_accepted, beats_held, beats_idle);
            $display("FIGURE sector_cycles %0.1f", cycles);
        end

        // Last piece to record
        if (last_piece_sectors == 0)
            fail("workload: no verified sector was timed from its last piece");
        else
            $display("workload: last piece to record at most %0d counted clk_pkt cycles over %0d sectors, longest %s",
                     last_piece_longest, last_piece_sectors, last_piece_sector);
    endtask

    // One sector on an idle block
    task automatic run_latency();
        SectorData sector;
        Packet data;
        longint accept_edge;
        longint valid_edge;
        int core_cycles;
        int dma_cycles;

        load_key(0);
        wait_ingress();
        wait_pkt(200);
        sector = make_sector(new_tag(), 8'h01, new_lba(), 0);
        send(pi_packet(sector.tag, sector.cmd, 0, sector.lba, 1));
        wait_ingress();
        wait_pkt(100);
        data = data_packet(sector.tag, sector.cmd, 0, sector.lba, 0, 480);
        send(data);
        wait_accepted(data);
        wait_pkt(200);

        // send the last granule alone, so that it retires a fixed time after its accept
        data = data_packet(sector.tag, sector.cmd, 0, sector.lba, 480, 32);
        valid_rise_edge = -1;
        send(data);
        wait_accepted(data);
        accept_edge = data.accepted_edge;
        wait_records();
        valid_edge = valid_rise_edge;
        if (valid_edge < 0 || status_of(sector) != VERIFIED) begin
            fail("latency sector was not released verified");
        end else begin
            core_cycles = int'(valid_edge - accept_edge) - INGRESS_TO_RETIRE;
            dma_cycles = (core_cycles + 3) / 4;
            $display("latency: accept at edge %0d, dma_valid from edge %0d, INGRESS_TO_RETIRE %0d",
                     accept_edge, valid_edge, INGRESS_TO_RETIRE);
            $display("FIGURE release_latency %0d", dma_cycles);
        end
    endtask

    // Retransmissions and overlapping bytes
    task automatic run_overlap();
        Command active [$];
        int opened = 0;
        int first_record;
        int first_verified;
        SectorData a;
        SectorData b;
        SectorData x;
        SectorData y;

        load_key(0);
        load_key(1);
        wait_ingress();

        // Duplicates that meet in one cycle or in the update pipeline
        $display("overlap: back-to-back copies");
        a = make_sector(new_tag(), 8'h10, new_lba(), 0);
        send(pi_packet(a.tag, a.cmd, 0, a.lba, 1));
        send(data_packet(a.tag, a.cmd, 0, a.lba, 0, 512));
        send(data_packet(a.tag, a.cmd, 0, a.lba, 0, 512));
        wait_records();
        b = make_sector(new_tag(), 8'h11, new_lba(), 0);
        send(pi_packet(b.tag, b.cmd, 0, b.lba, 1));
        send(data_packet(b.tag, b.cmd, 0, b.lba, 0, 256));
        for (int i = 0; i < 6; i++)
            send_granules(b, 16, 1);
        send(data_packet(b.tag, b.cmd, 0, b.lba, 256, 256));
        send(data_packet(b.tag, b.cmd, 0, b.lba, 250, 262));
        wait_records();
        if (releases_of(a) != 1 || releases_of(b) != 1)
            fail("overlap: duplicate copies gave other than one record");

        // Stale copies that retire after their slot is reused
        $display("overlap: retransmission after slot reuse");
        open_fillers(31, 1);
        wait_ingress();
        for (int variant = 0; variant < 12; variant++) begin
            a = make_sector(new_tag(), 8'h20, new_lba(), 0);
            b = make_sector(new_tag(), 8'h21, new_lba(), 0);

            // Sector A complete but for its guard
            send(data_packet(a.tag, a.cmd, 0, a.lba, 0, 512));
            wait_ingress();
            wait_pkt(60);

            // Load the lanes, then copies of A, then A's guard frees its slot to B (a wrong guard frees it sooner)
            send_burst(8 * (variant / 2));
            send_granules(a, 24, 8);
            send_granules(a, 31, 1);
            send(pi_packet(a.tag, a.cmd, 0, a.lba, 1, (variant % 2 == 1) ? 0 : -1));
            send(pi_packet(b.tag, b.cmd, 0, b.lba, 1));
            send_granules(b, 0, 24);
            send_granules(b, 24, 8, 40);
            wait_ingress();
            wait_released(sector_id(b));
            if (status_of(b) != VERIFIED)
                fail($sformatf("overlap: sector on a reused slot not verified (variant %0d)", variant));
        end
        complete_fillers();
        wait_records();

        // Full copy just after release, then after the history window
        $display("overlap: copy after release and after the history window");
        x = send_sector(0);
        wait_records();
        send(pi_packet(x.tag, x.cmd, 0, x.lba, 1));
        send(data_packet(x.tag, x.cmd, 0, x.lba, 0, 512));
        wait_records();
        if (releases_of(x) != 1)
            fail("overlap: a copy just after release gave a second record");
        for (int i = 0; i < NUM_SLOTS + 2; i++) begin
            void'(send_sector(0));
            if (i % 8 == 7)
                wait_records();
        end
        wait_records();
        send(pi_packet(x.tag, x.cmd, 0, x.lba, 1));
        send(data_packet(x.tag, x.cmd, 0, x.lba, 0, 512));
        wait_records();
        if (releases_of(x) != 2)
            fail("overlap: a copy after the history window did not give a new record");

        // Resend part of the previous packet with every packet, so lanes retire copies at full load
        for (int round = 0; round < 4; round++) begin
            int width = 3 * (round + 1) + 1;
            $display("overlap: sustained retransmissions from %0d interleaved commands", width);
            opened = 0;
            first_record = records;
            first_verified = count_status(VERIFIED);
            while (opened < 40 || active.size() != 0) begin
                int pick;
                while (active.size() < width && opened < 40) begin
                    int sectors = random_range(1, 6);
                    if (sectors > 40 - opened)
                        sectors = 40 - opened;
                    active.push_back(new_command(random_range(0, 1), sectors));
                    opened += sectors;
                end
                pick = random_range(0, active.size() - 1);
                command_packet(active[pick], random_range(96, 1400), random32() % 2,
                               copy_length(active[pick], random_range(16, 150 * (round + 1))));
                if (command_done(active[pick]))
                    active.delete(pick);
                while (ingress_queue.size() > 8)
                    wait_pkt(1);
            end
            wait_records();
            if (records - first_record != 40 || count_status(VERIFIED) - first_verified != 40)
                fail($sformatf("overlap: %0d records and %0d verified for 40 retransmitted sectors",
                               records - first_record, count_status(VERIFIED) - first_verified));
        end

        // Overlapping bytes of partial granules merge with the first copy kept
        $display("overlap: fragment merges");
        y = make_sector(new_tag(), 8'h30, new_lba(), 0);
        send(pi_packet(y.tag, y.cmd, 0, y.lba, 1));
        send(data_packet(y.tag, y.cmd, 0, y.lba, 0, 200));
        send(data_packet(y.tag, y.cmd, 0, y.lba, 195, 110, 195, 200));
        send(data_packet(y.tag, y.cmd, 0, y.lba, 100, 200));
        send(data_packet(y.tag, y.cmd, 0, y.lba, 305, 207));
        wait_records();
        if (status_of(y) != VERIFIED)
            fail("overlap: merged sector not verified");
    endtask

    // PI before and after data, and a stream that breaks the interface rule
    task automatic run_pi_order();
        Command active [$];
        Command long_command;
        Command first_command;
        Command spread;
        int statuses [33];
        int first_verified = 33;
        int built = 0;

        load_key(0);
        load_key(1);
        wait_ingress();

        // Send the second sector's data while its T0 waits behind the first sector's T0 job
        // Slots are freed in pairs, second sector first, so 32 pairs put that sector on every slot.
        $display("pi_order: one PI opens two sectors, the second sector's data first, on every slot");
        for (int pair = 0; pair < NUM_SLOTS; pair++) begin
            spread = new_command(0, 2);
            send(pi_packet(spread.tag, spread.cmd, 0, spread.lba, 2));
            send(data_packet(spread.tag, spread.cmd, 0, spread.lba, 512, 512));
            send(data_packet(spread.tag, spread.cmd, 0, spread.lba, 0, 512));
            send(pi_packet(spread.tag, spread.cmd, 0, spread.lba, 1));
            wait_records();
            for (int s = 0; s < 2; s++)
                if (status_of(Stimulus::truth[identity(spread.tag, spread.cmd, spread.lba + 64'(s))]) != VERIFIED)
                    fail($sformatf("pi_order: sector %0d of PI-opened pair %0d not verified", s, pair));
        end

        // Open sector 1 of a command from a finished prefetch, the PI after each packet
        $display("pi_order: data ahead of its PI opens the next sector from the prefetched tweak");
        spread = new_command(1, 2);
        send(data_packet(spread.tag, spread.cmd, 1, spread.lba, 0, 320));
        send(pi_packet(spread.tag, spread.cmd, 1, spread.lba, 1));
        wait_ingress();
        wait_pkt(100);
        send(data_packet(spread.tag, spread.cmd, 1, spread.lba, 320, 704));
        send(pi_packet(spread.tag, spread.cmd, 1, spread.lba + 64'd1, 1));
        wait_records();

        // Cross into sector 1 while demand jobs of another command still hold the prefetch back
        long_command = new_command(0, 4);
        send(pi_packet(long_command.tag, long_command.cmd, 0, long_command.lba, 4));
        first_command = new_command(1, 2);
        send(data_packet(first_command.tag, first_command.cmd, 1, first_command.lba, 448, 128));
        send(pi_packet(first_command.tag, first_command.cmd, 1, first_command.lba, 2));
        send(data_packet(long_command.tag, long_command.cmd, 0, long_command.lba, 0, 2048));
        send(data_packet(first_command.tag, first_command.cmd, 1, first_command.lba, 0, 448));
        send(data_packet(first_command.tag, first_command.cmd, 1, first_command.lba, 576, 448));
        wait_records();
        for (int s = 0; s < 2; s++) begin
            if (status_of(Stimulus::truth[identity(spread.tag, spread.cmd, spread.lba + 64'(s))]) != VERIFIED
                || status_of(Stimulus::truth[identity(first_command.tag, first_command.cmd, first_command.lba + 64'(s))]) != VERIFIED)
                fail($sformatf("pi_order: sector %0d of a command opened through the prefetch not verified", s));
        end
        for (int s = 0; s < 4; s++)
            if (status_of(Stimulus::truth[identity(long_command.tag, long_command.cmd, long_command.lba + 64'(s))]) != VERIFIED)
                fail($sformatf("pi_order: sector %0d of the command opened by its PI not verified", s));

        $display("pi_order: PI before and after at full load");
        while (built < 12 || active.size() != 0) begin
            int pick;
            while (active.size() < 4 && built < 12) begin
                active.push_back(new_command(built % 2, 3));
                built += 3;
            end
            pick = random_range(0, active.size() - 1);
            command_packet(active[pick], random_range(300, 900), (pick % 2) == 0);
            if (command_done(active[pick]))
                active.delete(pick);
        end
        wait_records();

        $display("pi_order: 33 sectors with trailing PI");
        long_command = new_command(0, 33);
        for (int p = 0; p < 33; p++)
            send(data_packet(long_command.tag, long_command.cmd, 0, long_command.lba, 512 * p, 512));
        send(pi_packet(long_command.tag, long_command.cmd, 0, long_command.lba, 33));
        wait_records(TIMEOUT_MAX + 4000);

        // Expiry goes oldest first, the rest are verified
        for (int s = 0; s < 33; s++) begin
            string id = identity(long_command.tag, long_command.cmd, long_command.lba + 64'(s));
            statuses[s] = -1;
            foreach (record_ids[i])
                if (record_ids[i] == id)
                    statuses[s] = record_status[i];
        end
        if (statuses[0] != TIMED_OUT)
            fail("pi_order: sector 0 of the 33 did not time out");
        if (statuses[32] != VERIFIED)
            fail("pi_order: sector 32 of the 33 not verified");
        for (int s = 0; s < 33; s++) begin
            if (statuses[s] == VERIFIED && first_verified == 33)
                first_verified = s;
            if (statuses[s] == TIMED_OUT && first_verified < s)
                fail($sformatf("pi_order: sector %0d timed out after sector %0d was verified", s, first_verified));
        end
        $display("pi_order: %0d sectors timed out, %0d verified", first_verified, 33 - first_verified);
    endtask

    // DMA backpressure longer than the timeout
    task automatic run_dma_stall();
        SectorData sectors [$];
        SectorData waiting;
        SectorData open_sector;
        longint stall_start;
        int previous = -1;

        load_key(0);
        wait_ingress();

        $display("dma_stall: 32 ready sectors while dma_ready is low");
        dma_hold_low = 1'b1;
        for (int i = 0; i < NUM_SLOTS; i++)
            sectors.push_back(send_sector(0, 1, (i == 0) ? 0 : ORDER_DISTANCE));
        while (!sample_valid)
            wait_pkt(1);
        stall_start = pkt_count;
        waiting = send_sector(0);
        while (pkt_count - stall_start < TIMEOUT_MAX + 300)
            wait_pkt(16);
        if (waiting != null && releases_of(waiting) != 0)
            fail("dma_stall: a 33rd sector was released during the stall");
        dma_hold_low = 1'b0;
        dma_ready_percent = 100;
        wait_records();
        foreach (sectors[i]) begin
            int position = -1;
            foreach (record_ids[r])
                if (record_ids[r] == sector_id(sectors[i]))
                    position = r;
            if (status_of(sectors[i]) != VERIFIED)
                fail($sformatf("dma_stall: sector %0d not verified", i));
            if (position <= previous)
                fail($sformatf("dma_stall: sector %0d released out of order", i));
            previous = position;
        end

        $display("dma_stall: open sector with bytes waiting at ingress");
        sectors.delete();
        dma_hold_low = 1'b1;
        for (int i = 0; i < NUM_SLOTS - 1; i++)
            sectors.push_back(send_sector(0));
        open_sector = make_sector(new_tag(), 8'h40, new_lba(), 0);
        send(pi_packet(open_sector.tag, open_sector.cmd, 0, open_sector.lba, 1));
        send_granules(open_sector, 0, 16);
        wait_ingress();
        while (!sample_valid)
            wait_pkt(1);
        stall_start = pkt_count;
        waiting = send_sector(0);
        send_granules(open_sector, 16, 16);
        while (pkt_count - stall_start < TIMEOUT_MAX + 300)
            wait_pkt(16);
        dma_hold_low = 1'b0;
        dma_ready_percent = 70;
        wait_records();
        if (status_of(open_sector) != VERIFIED)
            fail("dma_stall: an open sector timed out while the link was stalled");
    endtask

    // Divider restarts at every phase
    task automatic run_div_phase();
        for (int variant = 0; variant < 5; variant++) begin
            int tready_before;
            int dma_before;
            if (variant == 4) begin
                $display("div_phase: scan shift, then back to functional");
                paused = 1'b1;
                dma_ready = 1'b0;
                s_axis_tvalid = 1'b0;
                wait_core(4);
                test_mode = 1'b1;
                scan_en = 1'b1;
                for (int i = 0; i < 40; i++) begin
                    scan_in = 20'(random32());
                    wait_core(1);
                end
                scan_en = 1'b0;
                scan_in = '0;
                test_mode = 1'b0;
                wait_core(4);
            end else begin
                $display("div_phase: div_sync sampled at an edge of index %0d modulo 4", variant);
            end

            // Restart the dividers out of reset on an idle block, where clk_pkt would rise
            // That clk_pkt edge comes one clk_core cycle late, and the phase trackers must follow it
            // before the reset below.
            if (variant % 2 == 1) begin
                paused = 1'b1;
                wait_core(1);
                while (phase % 4 != variant - 1)
                    wait_core(1);
                $display("div_phase: div_sync out of reset at an edge of index %0d modulo 4", (phase + 1) % 4);
                div_sync = 1'b1;
                wait_core(1);
                div_sync = 1'b0;
                wait_core(32);
            end

            // Restart the dividers inside a reset
            fork
                pulse_reset(1'b1, 1'b1, 1'b1, RESET_CYCLES + 8);
                begin
                    wait_core(3);
                    pulse_div_sync(variant % 4);
                    // After a scan shift every register holds chain data, and the interface's reset table
                    // lets dma_valid stay high for up to 4 clk_dma cycles after a pin falls, so the ports
                    // are judged again only once the reset is released. On the final netlist a beat of
                    // chain data was still on the DMA port 8 clk_core cycles into the reset.
                    if (variant != 4)
                        paused = 1'b0;
                end
            join
            paused = 1'b0;
            tready_before = tready_changes;
            dma_before = dma_changes;
            idle_percent = 10 * variant;
            load_key(0);
            void'(send_sector(0));
            void'(send_sector(0, 0));
            dma_ready_percent = 60;
            wait_records();
            if (tready_changes - tready_before < 2 || dma_changes - dma_before < 4)
                fail($sformatf("div_phase: too few port changes to judge the clock phase (%0d, %0d)",
                               tready_changes - tready_before, dma_changes - dma_before));
        end
    endtask

    // Unaligned 1,400-byte packets from 32 interleaved commands
    task automatic run_fragments();
        Command waiting [$];
        Command active [$];
        SectorData parked [$];

        for (int k = 0; k < 4; k++)
            load_key(k);
        wait_ingress();
        for (int c = 0; c < 32; c++)
            waiting.push_back(new_command(c % 4, 6));

        // At most 28 commands hold a parked partial at once
        while (waiting.size() != 0 || active.size() != 0) begin
            while (active.size() < 28 && waiting.size() != 0)
                active.push_back(waiting.pop_front());
            for (int i = 0; i < active.size(); i++) begin
                Command command = active[i];
                int overlap = (command.sent % 16 > 1 && random32() % 2 == 0) ? random_range(1, command.sent % 16 - 1) : 0;
                command_packet(command, 1400 + overlap, 1'b1, overlap, 1'b1);
            end
            for (int i = active.size() - 1; i >= 0; i--)
                if (command_done(active[i]))
                    active.delete(i);
            while (ingress_queue.size() > 16)
                wait_pkt(4);
        end
        wait_records();
        if (count_status(VERIFIED) != 32 * 6 || fragments_dropped != 0)
            fail($sformatf("fragments: %0d of %0d sectors verified, %0d partials dropped", count_status(VERIFIED),
                           32 * 6, fragments_dropped));

        // Fill every entry with two partials a beat, four to a sector, so the first lands in entry 0
        $display("fragments: a partial meets a full fragment buffer");
        for (int s = 0; s < 8; s++) begin
            parked.push_back(make_sector(new_tag(), 8'(8'ha0 + s), new_lba(), s % 4));
            send(pi_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 1));
        end
        for (int s = 0; s < 8; s++) begin
            send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 8, 20));
            send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 40, 20));
        end

        // Send one more partial, which finds no free entry and must be dropped
        send(data_packet(parked[1].tag, parked[1].cmd, 1, parked[1].lba, 72, 4));
        wait_ingress();
        if (fragments_used != NUM_SLOTS || fragments_dropped != 1)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped", fragments_used, fragments_dropped));

        // Complete the parked granules and the rest of each sector
        // The sector of the dropped partial then lacks four bytes and expires, while every other sector is verified.
        for (int s = 0; s < 8; s++) begin
            send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 0, 8));
            send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 28, 12));
            send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 60, 4));
            if (s == 1) begin
                send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 64, 8));
                send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 76, 436));
            end else begin
                send(data_packet(parked[s].tag, parked[s].cmd, s % 4, parked[s].lba, 64, 448));
            end
        end
        wait_records(TIMEOUT_MAX + 4000);
        for (int s = 0; s < 8; s++) begin
            if (status_of(parked[s]) != ((s == 1) ? TIMED_OUT : VERIFIED))
                fail($sformatf("fragments: parked sector %0d released with status %0d", s, status_of(parked[s])));
        end
    endtask

    // Slot free against a partial that is written to the freed sector's old fragment entry
    // The first sector's partial takes the lowest vacant entry and leaves it when its granule completes, so
    // the second sector's partial of granule 0 takes the same entry, whose slot field still names the first
    // sector's slot. Each offset moves the first sector's record, and with it the free, against that write.
    task automatic run_fragment_free();
        SectorData freed [FREE_OFFSETS];
        SectorData merged [FREE_OFFSETS];
        Packet partials [FREE_OFFSETS];

        for (int offset = 0; offset < FREE_OFFSETS; offset++) begin
            SectorData first;
            SectorData second;
            Packet last_piece;
            longint planned;
            int gap = FREE_GAP;

            $display("fragments: slot free planned at T+%0d against a partial in the freed sector's entry", offset);
            first = make_sector(16'ha200 + 16'(2 * offset), 8'h00, 64'd100, 1);
            second = make_sector(16'ha201 + 16'(2 * offset), 8'h00, 64'd200, 1);
            freed[offset] = first;
            merged[offset] = second;

            // Complete the first sector with a wrong guard, its granule 0 merged through one entry
            dma_hold_low = 1'b1;
            send(pi_packet(first.tag, first.cmd, 1, first.lba, 1, 0));
            send(data_packet(first.tag, first.cmd, 1, first.lba, 0, 8));
            send(data_packet(first.tag, first.cmd, 1, first.lba, 8, 504));
            wait_ingress();
            while (!sample_valid)
                wait_pkt(1);

            send(pi_packet(second.tag, second.cmd, 1, second.lba, 1));
            wait_ingress();

            // Plan the accept T of the second sector's two partials, with T + offset on a clk_dma edge
            // A packet queued between edges counts its gap from the next clk_pkt edge, is offered at the edge
            // after the gap and accepted at the one after that.
            @(negedge clk_core);
            planned = pkt_count + gap + 2;
            if ((planned + offset - dma_edge) % 2 != 0) begin
                gap++;
                planned++;
            end
            dma_ready_from = planned + offset;
            dma_hold_low = 1'b0;
            partials[offset] = data_packet(second.tag, second.cmd, 1, second.lba, 8, 16);
            send(partials[offset], gap);

            // Send the rest of the second sector
            send(data_packet(second.tag, second.cmd, 1, second.lba, 0, 8), FREE_REST_GAP);
            last_piece = data_packet(second.tag, second.cmd, 1, second.lba, 24, 488);
            send(last_piece);
            wait_accepted(last_piece);
            if (partials[offset].accepted_pkt != planned)
                fail($sformatf("bench: partials of %s accepted at clk_pkt %0d, planned %0d", sector_id(second),
                               partials[offset].accepted_pkt, planned));

            // Expect the second sector's record well inside its timeout
            while (releases_of(second) == 0 && pkt_count - last_piece.accepted_pkt < ORDER_DISTANCE)
                wait_pkt(1);
            if (releases_of(second) == 0)
                fail($sformatf("fragments: sector %s not released within %0d clk_pkt cycles of its last piece (free at T+%0d)",
                               sector_id(second), ORDER_DISTANCE, offset));
        end
        wait_records(TIMEOUT_MAX + 4000);
        dma_ready_from = 0;

        // Check the planned offsets and the outcome of each
        for (int offset = 0; offset < FREE_OFFSETS; offset++) begin
            longint record_edge = -1;
            foreach (record_ids[i])
                if (record_ids[i] == sector_id(freed[offset]))
                    record_edge = record_edges[i];
            $display("fragments: free record at T+%0d: sector %s status %0d, sector %s status %0d in %0d records",
                     (record_edge - partials[offset].accepted_edge) / 2, sector_id(freed[offset]),
                     status_of(freed[offset]), sector_id(merged[offset]), status_of(merged[offset]),
                     releases_of(merged[offset]));
            if (record_edge - partials[offset].accepted_edge != 2 * offset)
                fail($sformatf("bench: record of %s accepted %0d clk_core cycles after T, planned %0d",
                               sector_id(freed[offset]), record_edge - partials[offset].accepted_edge, 2 * offset));
            if (status_of(freed[offset]) != GUARD_MISMATCH || releases_of(freed[offset]) != 1)
                fail($sformatf("fragments: sector %s with a wrong guard released %0d times, last status %0d",
                               sector_id(freed[offset]), releases_of(freed[offset]), status_of(freed[offset])));
            if (status_of(merged[offset]) != VERIFIED || releases_of(merged[offset]) != 1)
                fail($sformatf("fragments: sector %s with partials accepted at T and a free at T+%0d released %0d times, last status %0d",
                               sector_id(merged[offset]), offset, releases_of(merged[offset]),
                               status_of(merged[offset])));
        end
    endtask

    // Partial copy of a complete sector, then exactly one partial for each fragment entry
    task automatic run_fragment_complete_copy();
        SectorData complete;
        SectorData filled [16];
        Packet whole;
        Packet copy;
        int dropped_before = fragments_dropped;

        $display("fragments: a partial copy of a complete sector, then 32 partials for 32 entries");
        complete = make_sector(16'h7100, 8'h00, 64'd100, 1);
        for (int f = 0; f < 16; f++)
            filled[f] = make_sector(16'h7102, 8'(f), 64'(1000 + f), 2);

        // Complete the sector, then send bytes 3 to 8 of one of its granules and its guard again
        dma_hold_low = 1'b1;
        send(pi_packet(complete.tag, complete.cmd, 1, complete.lba, 1));
        whole = data_packet(complete.tag, complete.cmd, 1, complete.lba, 0, 512);
        send(whole);
        copy = data_packet(complete.tag, complete.cmd, 1, complete.lba, 16 * COPY_GRANULE + 3, 6);
        send(copy);
        send(pi_packet(complete.tag, complete.cmd, 1, complete.lba, 1));
        wait_ingress();
        $display("fragments: copy of granule %0d accepted %0d clk_pkt cycles after the sector's last byte",
                 COPY_GRANULE, copy.accepted_pkt - whole.accepted_pkt);

        // Park two partials of each of 16 sectors
        for (int f = 0; f < 16; f++) begin
            send(pi_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 1), (f == 0) ? 100 : 0);
            send(data_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 0, 8));
            send(data_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 100, 8));
            send(pi_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 1));
        end
        wait_ingress();
        if (fragments_used != NUM_SLOTS || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after 32 parked partials",
                           fragments_used, fragments_dropped - dropped_before));

        // Complete every parked sector, then let the records out
        for (int f = 0; f < 16; f++) begin
            send(data_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 8, 92), (f == 0) ? 100 : 0);
            send(pi_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 1));
            send(data_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 108, 404));
            send(pi_packet(filled[f].tag, filled[f].cmd, 2, filled[f].lba, 1));
        end
        wait_ingress();
        dma_hold_low = 1'b0;
        wait_records(TIMEOUT_MAX + 4000);

        if (status_of(complete) != VERIFIED || releases_of(complete) != 1)
            fail($sformatf("fragments: complete sector %s released %0d times, last status %0d", sector_id(complete),
                           releases_of(complete), status_of(complete)));
        for (int f = 0; f < 16; f++)
            if (status_of(filled[f]) != VERIFIED || releases_of(filled[f]) != 1)
                fail($sformatf("fragments: sector %s with parked partials released %0d times, last status %0d",
                               sector_id(filled[f]), releases_of(filled[f]), status_of(filled[f])));
    endtask

    // Partial copies of granules that already arrived whole, while their sector stays open
    task automatic run_fragment_landed_copies();
        SectorData open_sector;
        SectorData split;
        int dropped_before = fragments_dropped;

        $display("fragments: 31 partial copies of whole granules, then a sector that needs two entries");
        open_sector = make_sector(16'h6400, 8'h00, 64'd100, 1);
        split = make_sector(16'h6401, 8'h00, 64'd200, 1);

        // Land granules 0 to 30, then resend bytes 4 to 11 of each
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 0, 496));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        for (int g = 0; g < 31; g++) begin
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 4, 8));
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        end

        // Hold granules 6 and 12 of the second sector as partials at once
        send(pi_packet(split.tag, split.cmd, 1, split.lba, 1));
        send(data_packet(split.tag, split.cmd, 1, split.lba, 0, 100));
        send(pi_packet(split.tag, split.cmd, 1, split.lba, 1));
        send(data_packet(split.tag, split.cmd, 1, split.lba, 200, 312));
        send(pi_packet(split.tag, split.cmd, 1, split.lba, 1));
        send(data_packet(split.tag, split.cmd, 1, split.lba, 100, 100));
        send(pi_packet(split.tag, split.cmd, 1, split.lba, 1));
        wait_ingress();
        if (fragments_dropped != dropped_before)
            fail($sformatf("bench: the model dropped %0d partials of sector %s", fragments_dropped - dropped_before,
                           sector_id(split)));

        // Complete the first sector
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 496, 16));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        wait_records(TIMEOUT_MAX + 4000);

        if (status_of(open_sector) != VERIFIED || releases_of(open_sector) != 1)
            fail($sformatf("fragments: sector %s with copies of whole granules released %0d times, last status %0d",
                           sector_id(open_sector), releases_of(open_sector), status_of(open_sector)));
        if (status_of(split) != VERIFIED || releases_of(split) != 1)
            fail($sformatf("fragments: sector %s that needed two entries released %0d times, last status %0d",
                           sector_id(split), releases_of(split), status_of(split)));
    endtask

    // Partials that hold entries, then their granules whole, while their sector stays open
    // The second sector then needs all NUM_SLOTS entries at once, so a single entry that is not given back
    // drops one of its partials.
    task automatic run_fragment_returned_entries();
        SectorData open_sector;
        SectorData halved;
        Packet last_piece;
        int used_before = fragments_used;
        int dropped_before = fragments_dropped;

        $display("fragments: 31 partials take entries, their granules arrive whole, then a sector that needs every entry");
        open_sector = make_sector(16'h6500, 8'h00, 64'd100, 1);
        halved = make_sector(16'h6501, 8'h00, 64'd200, 1);

        // Send bytes 4 to 11 of granules 0 to 30, each taking an entry
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        for (int g = 0; g < 31; g++) begin
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 4, 8));
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + 31 || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after 31 partials of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(open_sector)));

        // Land granules 0 to 30 whole, which gives the 31 entries back
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 0, 496));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        wait_ingress();
        if (fragments_used != used_before)
            fail($sformatf("bench: %0d fragment entries modelled after granules 0 to 30 of sector %s arrived whole",
                           fragments_used - used_before, sector_id(open_sector)));
        $display("fragments: sector %s sends the first half of each granule, one entry each", sector_id(halved));

        // Send the first half of every granule of the second sector, one entry each
        send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        for (int g = 0; g < 32; g++) begin
            send(data_packet(halved.tag, halved.cmd, 1, halved.lba, 16 * g, 8));
            send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + NUM_SLOTS || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the first halves of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(halved)));

        // Complete each granule with its second half
        for (int g = 0; g < 32; g++) begin
            Packet half = data_packet(halved.tag, halved.cmd, 1, halved.lba, 16 * g + 8, 8);
            send(half);
            send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
            last_piece = half;
        end
        wait_ingress();
        if (fragments_used != used_before || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the second halves of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(halved)));

        // Expect the second sector's record well inside its timeout
        while (releases_of(halved) == 0 && pkt_count - last_piece.accepted_pkt < ORDER_DISTANCE)
            wait_pkt(1);
        if (releases_of(halved) == 0)
            fail($sformatf("fragments: sector %s not released within %0d clk_pkt cycles of its last piece",
                           sector_id(halved), ORDER_DISTANCE));
        else
            $display("fragments: sector %s released %0d clk_pkt cycles after its last piece",
                     sector_id(halved), pkt_count - last_piece.accepted_pkt);

        // Complete the first sector
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 496, 16));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        wait_records(TIMEOUT_MAX + 4000);

        if (status_of(open_sector) != VERIFIED || releases_of(open_sector) != 1)
            fail($sformatf("fragments: sector %s whose partials came before its whole granules released %0d times, last status %0d",
                           sector_id(open_sector), releases_of(open_sector), status_of(open_sector)));
        if (status_of(halved) != VERIFIED || releases_of(halved) != 1)
            fail($sformatf("fragments: sector %s that needed every entry after 31 were given back released %0d times, last status %0d",
                           sector_id(halved), releases_of(halved), status_of(halved)));
    endtask

    // Partial copies of granules completed by merging, while their sector stays open
    // The first sector sends each granule as two halves, so granules 0 to 30 are completed in the fragment
    // buffer and granule 31 keeps one entry. A copy of each granule directly follows the half that completes
    // it, while the merged granule is still in the output register, and another comes once all are merged.
    // The second sector then needs the other 31 entries at once, so a single copy that takes an entry drops
    // one of its partials.
    task automatic run_fragment_merged_copies();
        SectorData open_sector;
        SectorData halved;
        Packet last_piece;
        int used_before = fragments_used;
        int dropped_before = fragments_dropped;

        $display("fragments: 31 granules completed by merging, two partial copies of each, then a sector that needs 31 entries");
        open_sector = make_sector(16'h6600, 8'h00, 64'd100, 1);
        halved = make_sector(16'h6601, 8'h00, 64'd200, 1);

        // Complete granules 0 to 30 by merging, and park the first half of granule 31
        // Bytes 4 to 11 of each merged granule follow its second half at once and take no entry.
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 0, 8));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        for (int g = 0; g < 31; g++) begin
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 8, 8));
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 4, 8));
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 16, 8));
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + 1 || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after granules 0 to 30 of sector %s merged",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(open_sector)));

        // Resend bytes 4 to 11 of each merged granule, which takes no entry
        $display("fragments: sector %s sends a later partial copy of each merged granule", sector_id(open_sector));
        for (int g = 0; g < 31; g++) begin
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 4, 8));
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + 1 || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the copies of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(open_sector)));
        $display("fragments: sector %s sends granule 31 whole and the first half of granules 0 to 30, one entry each",
                 sector_id(halved));

        // Land granule 31 of the second sector whole, then hold the first half of each other granule
        send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        send(data_packet(halved.tag, halved.cmd, 1, halved.lba, 496, 16));
        send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        for (int g = 0; g < 31; g++) begin
            send(data_packet(halved.tag, halved.cmd, 1, halved.lba, 16 * g, 8));
            send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + NUM_SLOTS || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the first halves of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(halved)));

        // Complete each granule with its second half
        for (int g = 0; g < 31; g++) begin
            Packet half = data_packet(halved.tag, halved.cmd, 1, halved.lba, 16 * g + 8, 8);
            send(half);
            send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
            last_piece = half;
        end
        wait_ingress();
        if (fragments_used != used_before + 1 || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the second halves of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(halved)));

        // Expect the second sector's record well inside its timeout
        while (releases_of(halved) == 0 && pkt_count - last_piece.accepted_pkt < ORDER_DISTANCE)
            wait_pkt(1);
        if (releases_of(halved) == 0)
            fail($sformatf("fragments: sector %s not released within %0d clk_pkt cycles of its last piece",
                           sector_id(halved), ORDER_DISTANCE));
        else
            $display("fragments: sector %s released %0d clk_pkt cycles after its last piece",
                     sector_id(halved), pkt_count - last_piece.accepted_pkt);

        // Complete granule 31 of the first sector by merging
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 504, 8));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        wait_records(TIMEOUT_MAX + 4000);

        if (status_of(open_sector) != VERIFIED || releases_of(open_sector) != 1)
            fail($sformatf("fragments: sector %s with copies of merged granules released %0d times, last status %0d",
                           sector_id(open_sector), releases_of(open_sector), status_of(open_sector)));
        if (status_of(halved) != VERIFIED || releases_of(halved) != 1)
            fail($sformatf("fragments: sector %s that needed 31 entries after the copies released %0d times, last status %0d",
                           sector_id(halved), releases_of(halved), status_of(halved)));
    endtask

    // Slot free against a partial held behind a key load
    // As in the free case above, but a key load goes just ahead of the partials. The key is expanded before the
    // load takes effect, so the partials wait in the block and reach the entry about 14 clk_pkt cycles later
    // than there. The offsets sweep the first sector's record, and with it the free, over that window.
    task automatic run_fragment_free_stalled();
        SectorData freed [STALL_OFFSETS];
        SectorData merged [STALL_OFFSETS];
        Packet partials [STALL_OFFSETS];

        for (int index = 0; index < STALL_OFFSETS; index++) begin
            SectorData first;
            SectorData second;
            Packet last_piece;
            longint planned;
            int offset = STALL_FIRST + index;
            int gap = FREE_GAP;

            $display("fragments: slot free planned at T+%0d against a partial held behind a key load", offset);
            first = make_sector(16'ha300 + 16'(2 * index), 8'h00, 64'd100, 1);
            second = make_sector(16'ha301 + 16'(2 * index), 8'h00, 64'd200, 1);
            freed[index] = first;
            merged[index] = second;

            // Complete the first sector with a wrong guard, its granule 0 merged through one entry
            dma_hold_low = 1'b1;
            send(pi_packet(first.tag, first.cmd, 1, first.lba, 1, 0));
            send(data_packet(first.tag, first.cmd, 1, first.lba, 0, 8));
            send(data_packet(first.tag, first.cmd, 1, first.lba, 8, 504));
            wait_ingress();
            while (!sample_valid)
                wait_pkt(1);

            send(pi_packet(second.tag, second.cmd, 1, second.lba, 1));
            wait_ingress();

            // Plan the key load's accept one cycle ahead of T, the accept of the partials, with T + offset on a
            // clk_dma edge
            @(negedge clk_core);
            planned = pkt_count + gap + 3;
            if ((planned + offset - dma_edge) % 2 != 0) begin
                gap++;
                planned++;
            end
            dma_ready_from = planned + offset;
            dma_hold_low = 1'b0;
            load_key(STALL_KEY, gap);
            partials[index] = data_packet(second.tag, second.cmd, 1, second.lba, 8, 16);
            send(partials[index]);

            // Send the rest of the second sector
            send(data_packet(second.tag, second.cmd, 1, second.lba, 0, 8), FREE_REST_GAP);
            last_piece = data_packet(second.tag, second.cmd, 1, second.lba, 24, 488);
            send(last_piece);
            wait_accepted(last_piece);
            if (partials[index].accepted_pkt != planned)
                fail($sformatf("bench: partials of %s behind a key load accepted at clk_pkt %0d, planned %0d",
                               sector_id(second), partials[index].accepted_pkt, planned));

            // Expect the second sector's record well inside its timeout
            while (releases_of(second) == 0 && pkt_count - last_piece.accepted_pkt < ORDER_DISTANCE)
                wait_pkt(1);
            if (releases_of(second) == 0)
                fail($sformatf("fragments: sector %s not released within %0d clk_pkt cycles of its last piece (free at T+%0d behind a key load)",
                               sector_id(second), ORDER_DISTANCE, offset));
        end
        wait_records(TIMEOUT_MAX + 4000);
        dma_ready_from = 0;

        // Check the planned offsets and the outcome of each
        for (int index = 0; index < STALL_OFFSETS; index++) begin
            longint record_edge = -1;
            int offset = STALL_FIRST + index;
            foreach (record_ids[i])
                if (record_ids[i] == sector_id(freed[index]))
                    record_edge = record_edges[i];
            if (record_edge - partials[index].accepted_edge != 2 * offset)
                fail($sformatf("bench: record of %s accepted %0d clk_core cycles after T, planned %0d",
                               sector_id(freed[index]), record_edge - partials[index].accepted_edge, 2 * offset));
            if (status_of(freed[index]) != GUARD_MISMATCH || releases_of(freed[index]) != 1)
                fail($sformatf("fragments: sector %s with a wrong guard released %0d times, last status %0d",
                               sector_id(freed[index]), releases_of(freed[index]), status_of(freed[index])));
            if (status_of(merged[index]) != VERIFIED || releases_of(merged[index]) != 1)
                fail($sformatf("fragments: sector %s with partials behind a key load at T and a free at T+%0d released %0d times, last status %0d",
                               sector_id(merged[index]), offset, releases_of(merged[index]), status_of(merged[index])));
        end
        $display("fragments: %0d frees from T+%0d to T+%0d against partials behind a key load", STALL_OFFSETS,
                 STALL_FIRST, STALL_FIRST + STALL_OFFSETS - 1);
    endtask

    // Give-back of an entry in the cycle of a slot free
    // Granules 0 to 8 of the open sector hold one entry each, from bytes 4 to 11. Granule k then arrives whole
    // at T, which gives its entry back, while the record of a sector with a wrong guard is accepted at T + k.
    // The open sector stays open, so an entry that is not given back stays taken, and the last sector then
    // needs every entry at once.
    task automatic run_fragment_return_free();
        SectorData open_sector;
        SectorData halved;
        SectorData freed [FREE_OFFSETS];
        Packet wholes [FREE_OFFSETS];
        Packet last_piece;
        int used_before = fragments_used;
        int dropped_before = fragments_dropped;

        $display("fragments: %0d entries given back against slot frees, then a sector that needs every entry",
                 FREE_OFFSETS);
        open_sector = make_sector(16'h6700, 8'h00, 64'd100, 1);
        halved = make_sector(16'h6701, 8'h00, 64'd200, 1);

        // Send bytes 4 to 11 of granules 0 to 8, each taking an entry
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        for (int g = 0; g < FREE_OFFSETS; g++) begin
            send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * g + 4, 8));
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + FREE_OFFSETS || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after %0d partials of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, FREE_OFFSETS,
                           sector_id(open_sector)));

        for (int offset = 0; offset < FREE_OFFSETS; offset++) begin
            longint planned;
            int gap = FREE_GAP;

            $display("fragments: granule %0d of sector %s arrives whole at T, slot free planned at T+%0d", offset,
                     sector_id(open_sector), offset);
            freed[offset] = make_sector(16'h6710 + 16'(offset), 8'h00, 64'd300, 1);

            // Complete a sector with a wrong guard and hold its record
            dma_hold_low = 1'b1;
            send(pi_packet(freed[offset].tag, freed[offset].cmd, 1, freed[offset].lba, 1, 0));
            send(data_packet(freed[offset].tag, freed[offset].cmd, 1, freed[offset].lba, 0, 512));
            wait_ingress();
            while (!sample_valid)
                wait_pkt(1);

            // Plan the accept T of the whole granule, with T + offset on a clk_dma edge
            @(negedge clk_core);
            planned = pkt_count + gap + 2;
            if ((planned + offset - dma_edge) % 2 != 0) begin
                gap++;
                planned++;
            end
            dma_ready_from = planned + offset;
            dma_hold_low = 1'b0;
            wholes[offset] = data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * offset, 16);
            send(wholes[offset], gap);
            send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
            wait_released(sector_id(freed[offset]));
            if (wholes[offset].accepted_pkt != planned)
                fail($sformatf("bench: granule %0d of %s accepted at clk_pkt %0d, planned %0d", offset,
                               sector_id(open_sector), wholes[offset].accepted_pkt, planned));
        end
        wait_ingress();
        dma_ready_from = 0;
        if (fragments_used != used_before || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled after granules 0 to %0d of sector %s arrived whole",
                           fragments_used - used_before, FREE_OFFSETS - 1, sector_id(open_sector)));

        // Check the planned offsets
        for (int offset = 0; offset < FREE_OFFSETS; offset++) begin
            longint record_edge = -1;
            foreach (record_ids[i])
                if (record_ids[i] == sector_id(freed[offset]))
                    record_edge = record_edges[i];
            if (record_edge - wholes[offset].accepted_edge != 2 * offset)
                fail($sformatf("bench: record of %s accepted %0d clk_core cycles after T, planned %0d",
                               sector_id(freed[offset]), record_edge - wholes[offset].accepted_edge, 2 * offset));
        end
        $display("fragments: sector %s sends the first half of each granule, one entry each", sector_id(halved));

        // Send the first half of every granule of the last sector, one entry each
        send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        for (int g = 0; g < 32; g++) begin
            send(data_packet(halved.tag, halved.cmd, 1, halved.lba, 16 * g, 8));
            send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
        end
        wait_ingress();
        if (fragments_used != used_before + NUM_SLOTS || fragments_dropped != dropped_before)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the first halves of sector %s",
                           fragments_used - used_before, fragments_dropped - dropped_before, sector_id(halved)));

        // Complete each granule with its second half
        for (int g = 0; g < 32; g++) begin
            Packet half = data_packet(halved.tag, halved.cmd, 1, halved.lba, 16 * g + 8, 8);
            send(half);
            send(pi_packet(halved.tag, halved.cmd, 1, halved.lba, 1));
            last_piece = half;
        end
        wait_ingress();

        // Expect the last sector's record well inside its timeout
        while (releases_of(halved) == 0 && pkt_count - last_piece.accepted_pkt < ORDER_DISTANCE)
            wait_pkt(1);
        if (releases_of(halved) == 0)
            fail($sformatf("fragments: sector %s not released within %0d clk_pkt cycles of its last piece after give-backs against frees",
                           sector_id(halved), ORDER_DISTANCE));
        else
            $display("fragments: sector %s released %0d clk_pkt cycles after its last piece",
                     sector_id(halved), pkt_count - last_piece.accepted_pkt);

        // Complete the open sector
        send(data_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 16 * FREE_OFFSETS, 512 - 16 * FREE_OFFSETS));
        send(pi_packet(open_sector.tag, open_sector.cmd, 1, open_sector.lba, 1));
        wait_records(TIMEOUT_MAX + 4000);

        foreach (freed[offset])
            if (status_of(freed[offset]) != GUARD_MISMATCH || releases_of(freed[offset]) != 1)
                fail($sformatf("fragments: sector %s with a wrong guard released %0d times, last status %0d",
                               sector_id(freed[offset]), releases_of(freed[offset]), status_of(freed[offset])));
        if (status_of(open_sector) != VERIFIED || releases_of(open_sector) != 1)
            fail($sformatf("fragments: sector %s whose entries were given back against frees released %0d times, last status %0d",
                           sector_id(open_sector), releases_of(open_sector), status_of(open_sector)));
        if (status_of(halved) != VERIFIED || releases_of(halved) != 1)
            fail($sformatf("fragments: sector %s that needed every entry after give-backs against frees released %0d times, last status %0d",
                           sector_id(halved), releases_of(halved), status_of(halved)));
    endtask

    // Fragment entries of sectors decided incomplete behind a stalled link
    // The first sectors hold all but one entry, one in each granule, and are decided while dma_ready is low,
    // by a key load under their index or at their expiry tick, so that their records wait at the DMA port. The
    // last sector then needs two entries at once, which it finds only if the decided sectors gave theirs back
    // at their decision and not at their records.
    task automatic run_fragment_decided(int status);
        SectorData held [$];
        Track first_held;
        SectorData split;
        Packet opening;
        Packet last_piece;
        longint waited_from;
        longint decided_pkt;
        longint ready_pkt;
        longint ready_edge;
        int split_record = -1;
        int decided_count = 0;
        int used_before = fragments_used;
        int dropped_before = fragments_dropped;
        logic [15:0] tag_base = (status == KEY_RELOADED) ? 16'h6800 : 16'h6900;

        $display("fragments: %0d entries held by sectors decided with status %0d behind a stalled link, then a sector that needs two entries",
                 NUM_SLOTS - 1, status);
        load_key(1);
        load_key(2);
        wait_ingress();

        // Open the held sectors back to back, so that they normally expire on one prescaler tick
        dma_hold_low = 1'b1;
        for (int k = 0; k < (NUM_SLOTS + 30) / 32; k++) begin
            held.push_back(make_sector(tag_base + 16'(k), 8'h00, 64'(100 + k), 1));
            send(pi_packet(held[k].tag, held[k].cmd, 1, held[k].lba, 1));
        end
        split = make_sector(tag_base + 16'h10, 8'h00, 64'd200, 2);

        // Send bytes 4 to 11 of one granule after another, each taking an entry, until one entry is left
        for (int e = 0; e < NUM_SLOTS - 1; e++) begin
            SectorData sector = held[e / 32];
            send(data_packet(sector.tag, sector.cmd, 1, sector.lba, 16 * (e % 32) + 4, 8));
            send(pi_packet(sector.tag, sector.cmd, 1, sector.lba, 1));
        end
        wait_ingress();
        first_held = find_live(sector_id(held[0]));
        if (fragments_used != used_before + NUM_SLOTS - 1 || fragments_dropped != dropped_before || first_held == null)
            fail($sformatf("bench: %0d fragment entries modelled, %0d partials dropped, after the partials of %0d held sectors",
                           fragments_used - used_before, fragments_dropped - dropped_before, held.size()));

        // Decide the held sectors by a key load under their index, or wait for their expiry tick
        if (status == KEY_RELOADED) begin
            $display("fragments: key load for index 1 while the held sectors are open");
            load_key(1);
        end else begin
            $display("fragments: the held sectors wait for their expiry tick while dma_ready is low");
        end
        wait_ingress();
        waited_from = pkt_count;
        while (first_held != null && first_held.state == OPEN && pkt_count - waited_from < TIMEOUT_MAX + RELEASE_SLACK)
            wait_pkt(1);
        decided_pkt = pkt_count;

        // Count the held sectors that the model has decided
        // A held sector that expires on the first one's tick has its record queued behind the first one's,
        // where the model cannot see it, so it stays open in the model until its record.
        foreach (held[k]) begin
            Track track = find_live(sector_id(held[k]));
            if (track != null && track.state == DECIDED)
                decided_count++;
        end
        $display("fragments: %0d of %0d held sectors decided in the model at clk_pkt %0d, %0d fragment entries modelled",
                 decided_count, held.size(), decided_pkt, fragments_used - used_before);
        if (first_held == null || first_held.state != DECIDED || !first_held.allowed[status])
            fail($sformatf("fragments: sector %s not decided with status %0d while dma_ready was low", sector_id(held[0]),
                           status));

        // Hold granules 6 and 12 of the last sector as partials at once
        opening = pi_packet(split.tag, split.cmd, 2, split.lba, 1);
        send(opening, DECIDED_GAP);
        send(data_packet(split.tag, split.cmd, 2, split.lba, 0, 100));
        send(pi_packet(split.tag, split.cmd, 2, split.lba, 1));
        send(data_packet(split.tag, split.cmd, 2, split.lba, 200, 312));
        send(pi_packet(split.tag, split.cmd, 2, split.lba, 1));
        send(data_packet(split.tag, split.cmd, 2, split.lba, 100, 100));
        last_piece = pi_packet(split.tag, split.cmd, 2, split.lba, 1);
        send(last_piece);
        wait_ingress();
        if (fragments_dropped != dropped_before)
            fail($sformatf("bench: the model dropped %0d partials of sector %s", fragments_dropped - dropped_before,
                           sector_id(split)));

        // Raise dma_ready, then expect the last sector's record right behind the decided sectors' records
        wait_pkt(DECIDED_STALL);
        $display("fragments: sector %s sent %0d clk_pkt cycles after the decision, dma_ready rises %0d cycles after its last piece",
                 sector_id(split), opening.accepted_pkt - decided_pkt, pkt_count - last_piece.accepted_pkt);
        dma_hold_low = 1'b0;
        ready_pkt = pkt_count;
        ready_edge = core_edges;
        while (releases_of(split) == 0 && pkt_count - ready_pkt < ORDER_DISTANCE)
            wait_pkt(1);
        foreach (record_ids[i])
            if (record_ids[i] == sector_id(split))
                split_record = i;
        if (split_record < 0) begin
            fail($sformatf("fragments: sector %s not released within %0d clk_pkt cycles of dma_ready rising after sectors decided with status %0d",
                           sector_id(split), ORDER_DISTANCE, status));
        end else begin
            // Time the record from the later of dma_ready rising and the accept of the record ahead of it
            longint link_free = ready_edge;
            string ahead = "none";
            longint wait_edges;
            if (split_record > 0 && record_edges[split_record - 1] > link_free) begin
                link_free = record_edges[split_record - 1];
                ahead = record_ids[split_record - 1];
            end
            wait_edges = record_edges[split_record] - link_free;
            $display("fragments: sector %s released %0d clk_dma cycles after the link was free for it, record ahead %s",
                     sector_id(split), (wait_edges + 3) / 4, ahead);
            if (wait_edges > 4 * RELEASE_LATENCY)
                fail($sformatf("fragments: sector %s released %0d clk_dma cycles after the link was free for it, more than %0d",
                               sector_id(split), (wait_edges + 3) / 4, RELEASE_LATENCY));
        end
        wait_records(TIMEOUT_MAX + 4000);

        foreach (held[k])
            if (status_of(held[k]) != status || releases_of(held[k]) != 1)
                fail($sformatf("fragments: held sector %s released %0d times, last status %0d, expected status %0d",
                               sector_id(held[k]), releases_of(held[k]), status_of(held[k]), status));
        if (status_of(split) != VERIFIED || releases_of(split) != 1)
            fail($sformatf("fragments: sector %s that needed two entries after sectors decided with status %0d released %0d times, last status %0d",
                           sector_id(split), status, releases_of(split), status_of(split)));
    endtask

    // Key loads against open, queued and prefetched work
    task automatic run_keys();
        SectorData sector;
        SectorData backlog [$];
        SectorData next_sector;
        Command first_command;
        Command second_command;
        Packet load;

        load_key(0);
        load_key(3);
        load_key(5);
        load_key(6);
        wait_ingress();

        $display("keys: key not loaded");
        sector = make_sector(new_tag(), 8'h50, new_lba(), 9);
        send(data_packet(sector.tag, sector.cmd, 9, sector.lba, 0, 512));
        send(pi_packet(sector.tag, sector.cmd, 9, sector.lba, 1));
        next_sector = make_sector(new_tag(), 8'h51, new_lba(), 10);
        send(pi_packet(next_sector.tag, next_sector.cmd, 10, next_sector.lba, 1));
        send(data_packet(next_sector.tag, next_sector.cmd, 10, next_sector.lba, 0, 512));
        wait_records();
        if (status_of(sector) != KEY_NOT_LOADED || status_of(next_sector) != KEY_NOT_LOADED)
            fail("keys: sectors under an unloaded key not given status 2");

        $display("keys: reload between commands with consecutive LBAs");
        first_command = new_command(3, 4);
        command_packet(first_command, 2048, 1'b1);
        wait_records();
        load_key(3);
        second_command = new_command(3, 2);
        second_command.lba = first_command.lba + 64'd4;
        for (int s = 0; s < 2; s++)
            void'(make_sector(second_command.tag, second_command.cmd, second_command.lba + 64'(s), 3));
        command_packet(second_command, 1024, 1'b1);
        wait_records();
        if (count_status(VERIFIED) != 6)
            fail("keys: commands around a key reload not all verified");

        $display("keys: reload while a sector is open");
        sector = make_sector(new_tag(), 8'h52, new_lba(), 6);
        send(pi_packet(sector.tag, sector.cmd, 6, sector.lba, 1));
        send(data_packet(sector.tag, sector.cmd, 6, sector.lba, 0, 300));
        load_key(6);
        send(data_packet(sector.tag, sector.cmd, 6, sector.lba, 300, 212));
        wait_records();
        if (status_of(sector) != KEY_RELOADED)
            fail("keys: open sector not given status 3 at a key reload");

        $display("keys: reload while complete sectors have queued granules");
        for (int i = 0; i < 3; i++)
            backlog.push_back(send_sector(0));
        sector = send_sector(5);
        load = key_packet(5, 1);
        send(load);
        next_sector = send_sector(5);
        wait_records();
        if (status_of(sector) != VERIFIED)
            fail("keys: a complete sector lost its key to a reload");
        if (status_of(next_sector) != VERIFIED)
            fail("keys: a sector after the reload not verified under the new key");

        $display("keys: reload while granules of an open sector are in flight");
        open_fillers(NUM_SLOTS - 1, 0);
        wait_ingress();
        sector = make_sector(new_tag(), 8'h53, new_lba(), 5);
        send(pi_packet(sector.tag, sector.cmd, 5, sector.lba, 1));
        send_burst(62);
        send_granules(sector, 0, 31);
        load_key(5);
        next_sector = make_sector(new_tag(), 8'h54, new_lba(), 5);
        send(pi_packet(next_sector.tag, next_sector.cmd, 5, next_sector.lba, 1));
        send_granules(next_sector, 0, 31);
        send_granules(next_sector, 31, 1, 30);
        wait_released(sector_id(next_sector));
        if (status_of(sector) != KEY_RELOADED)
            fail("keys: open sector with queued granules not given status 3");
        if (status_of(next_sector) != VERIFIED)
            fail("keys: sector on the freed slot not verified");
        complete_fillers();
        wait_records();

        $display("keys: reload, then a copy of a complete sector in flight");
        sector = send_sector(6);
        load_key(6);
        send_granules(sector, 0, 32);
        wait_records();
        if (status_of(sector) != VERIFIED || releases_of(sector) != 1)
            fail("keys: a copy of a complete sector after a reload changed its record");
    endtask

    // Tag reuse and retransmissions while every slot is busy
    task automatic run_reuse();
        SectorData first;
        SectorData second;
        SectorData third;
        SectorData open_sector;
        SectorData released;
        Packet copy;
        int first_record;

        load_key(0);
        wait_ingress();

        $display("reuse: tag and LBA reused with a new cmd");
        first = send_sector(0);
        wait_records();
        second = make_sector(first.tag, first.cmd + 8'd1, first.lba, 0);
        send(pi_packet(second.tag, second.cmd, 0, second.lba, 1));
        send(data_packet(second.tag, second.cmd, 0, second.lba, 0, 512));
        wait_records();
        third = make_sector(first.tag, first.cmd + 8'd2, first.lba, 0);
        send(pi_packet(third.tag, third.cmd, 0, third.lba, 1));
        send(data_packet(third.tag, third.cmd, 0, third.lba, 0, 512));
        wait_records();
        if (status_of(second) != VERIFIED || status_of(third) != VERIFIED)
            fail("reuse: a reused tag and LBA with a new cmd not released");

        $display("reuse: retransmissions while every slot is busy");
        released = send_sector(0);
        wait_records();
        open_fillers(NUM_SLOTS - 2, 0);
        open_sector = make_sector(new_tag(), 8'h60, new_lba(), 0);
        send(pi_packet(open_sector.tag, open_sector.cmd, 0, open_sector.lba, 1));
        send(data_packet(open_sector.tag, open_sector.cmd, 0, open_sector.lba, 0, 256));
        first = send_sector(0);
        wait_released(sector_id(first));
        second = make_sector(new_tag(), 8'h61, new_lba(), 0);
        send(pi_packet(second.tag, second.cmd, 0, second.lba, 1));
        send(data_packet(second.tag, second.cmd, 0, second.lba, 0, 100));
        wait_ingress();

        // Every slot is busy now
        copy = data_packet(first.tag, first.cmd, 0, first.lba, 0, 512);
        send(copy);
        wait_accepted(copy, PROMPT_ACCEPT + 16);
        if (copy.accepted_pkt - copy.presented > PROMPT_ACCEPT)
            fail("reuse: a copy of a released sector stalled ingress");
        copy = data_packet(released.tag, released.cmd, 0, released.lba, 0, 512);
        send(copy);
        wait_accepted(copy, PROMPT_ACCEPT + 16);
        if (copy.accepted_pkt - copy.presented > PROMPT_ACCEPT)
            fail("reuse: a copy of an older released sector stalled ingress");
        copy = data_packet(open_sector.tag, open_sector.cmd, 0, open_sector.lba, 128, 200);
        send(copy);
        wait_accepted(copy, PROMPT_ACCEPT + 16);
        if (copy.accepted_pkt - copy.presented > PROMPT_ACCEPT)
            fail("reuse: a copy into an open sector stalled ingress");
        send(data_packet(open_sector.tag, open_sector.cmd, 0, open_sector.lba, 256, 256));
        send(data_packet(second.tag, second.cmd, 0, second.lba, 100, 412));
        complete_fillers();
        wait_records();
        if (releases_of(first) != 1 || releases_of(released) != 1)
            fail("reuse: a retransmission gave a second record");

        $display("reuse: fastest slot reuse under an unloaded key");
        wait_records();
        first_record = records;
        load_key(2);
        open_fillers(NUM_SLOTS - 1, 0);
        wait_ingress();
        first = make_sector(new_tag(), 8'h62, new_lba(), 2);
        send(pi_packet(first.tag, first.cmd, 2, first.lba, 1));
        send_burst(31);
        send_granules(first, 0, 31);
        load_key(2);
        for (int i = 0; i < 6; i++) begin
            SectorData unkeyed = make_sector(new_tag(), 8'h63, new_lba(), 9);
            send(pi_packet(unkeyed.tag, unkeyed.cmd, 9, unkeyed.lba, 1));
        end
        second = make_sector(new_tag(), 8'h64, new_lba(), 2);
        send(pi_packet(second.tag, second.cmd, 2, second.lba, 1));
        send_granules(second, 0, 32);
        wait_released(sector_id(second));
        if (status_of(first) != KEY_RELOADED || status_of(second) != VERIFIED)
            fail("reuse: a stale granule reached a sector after fast slot reuse");

        // Records through the one free slot are at least one reallocation apart
        for (int r = first_record + 1; r < records; r++)
            if (record_status[r] == KEY_NOT_LOADED && record_status[r - 1] == KEY_NOT_LOADED
                && record_edges[r] - record_edges[r - 1] < 2 * REALLOCATE_PKT)
                fail($sformatf("reuse: a slot was reused %0d clk_core cycles after the previous record",
                               record_edges[r] - record_edges[r - 1]));
        complete_fillers();
        wait_records();
    endtask

    // Reset pins alone and together
    task automatic reset_case(bit core, bit pkt, bit dma, int offset, bit data_first, string what);
        SectorData stale;
        SectorData fresh;
        int length = RESET_CYCLES + ((offset >= 0) ? 0 : random_range(0, 6));

        $display("resets: %s", what);

        // Traffic in flight
        for (int i = 0; i < 3; i++)
            void'(send_sector(i % 2, i % 2));
        stale = make_sector(new_tag(), 8'h70, new_lba(), 0);
        send(data_packet(stale.tag, stale.cmd, 0, stale.lba, 0, 300));
        if (offset >= 0) begin
            while (record_state != 2)
                @(posedge clk_core);
            while (phase % 4 != 1)
                @(posedge clk_core);
            repeat (offset) @(posedge clk_core);
        end else begin
            wait_pkt(random_range(20, 120));
        end

        // Some resets meet a record that waits for dma_ready
        dma_hold_low = (offset >= 0) ? (offset % 2 == 1) : (core && pkt && dma);
        pulse_reset(core, pkt, dma, length);
        dma_hold_low = 1'b0;

        // First access right after the reset ends
        if (data_first) begin
            stale = make_sector(new_tag(), 8'h71, new_lba(), 0);
            send(data_packet(stale.tag, stale.cmd, 0, stale.lba, 0, 512));
            send(pi_packet(stale.tag, stale.cmd, 0, stale.lba, 1));
            load_key(0);
            load_key(1);
        end else begin
            load_key(0);
            stale = make_sector(new_tag(), 8'h71, new_lba(), 1);
            send(data_packet(stale.tag, stale.cmd, 1, stale.lba, 0, 512));
            send(pi_packet(stale.tag, stale.cmd, 1, stale.lba, 1));
            load_key(1);
        end
        fresh = send_sector(0);
        void'(send_sector(1, 0));
        wait_records();
        if (status_of(stale) != KEY_NOT_LOADED)
            fail($sformatf("resets: %s: key valid flag survived the reset", what));
        if (status_of(fresh) != VERIFIED)
            fail($sformatf("resets: %s: traffic after the reset not verified", what));
    endtask

    task automatic run_resets();
        SectorData sector;

        load_key(0);
        load_key(1);
        wait_ingress();
        dma_ready_percent = 80;
        idle_percent = 20;
        reset_case(1, 0, 0, -1, 1, "rst_core_n alone in traffic");
        reset_case(0, 1, 0, -1, 0, "rst_pkt_n alone in traffic");
        reset_case(0, 0, 1, -1, 1, "rst_dma_n alone in traffic");
        reset_case(1, 1, 1, -1, 0, "all pins together from a random state");
        for (int offset = 0; offset < 8; offset++) begin
            bit [2:0] pins = (offset % 4 == 3) ? 3'b111 : 3'b001 << (offset % 3);
            reset_case(pins[0], pins[1], pins[2], offset, offset % 2,
                       $sformatf("minimum length at clk_core cycle %0d of a DMA transfer", offset));
        end

        // Load a key alone between two resets, then another key into that index
        // The first tweak job after each reset then carries the same job number, so a stale result must not finish it.
        $display("resets: a new key after a reset that followed a lone key load");
        wait_records();
        pulse_reset(1'b1, 1'b1, 1'b1, RESET_CYCLES);
        load_key(0);
        wait_ingress();
        wait_pkt(100);
        pulse_reset(1'b0, 1'b1, 1'b0, RESET_CYCLES);
        load_key(0);
        sector = send_sector(0);
        wait_records();
        if (status_of(sector) != VERIFIED)
            fail("resets: a key loaded after two resets in a row not used for the next sector");
    endtask

    // Missing pieces expire
    task automatic run_timeout();
        SectorData no_granule;
        SectorData no_guard;
        SectorData guard_only;
        SectorData stalled;
        SectorData after;
        SectorData expiring;
        SectorData successor;
        SectorData in_time;
        SectorData too_late;
        Packet copies;
        Packet last_granule;
        Packet late_granule;
        longint release_edge;
        longint expiry_edge;
        longint record_edge = -1;
        longint in_time_edge = -1;
        longint too_late_edge = -1;

        // Reset with the prescaler halfway through a period
        $display("timeout: expiry timed from a reset in mid-count");
        wait_pkt(PRESCALE / 2);
        pulse_reset(1'b1, 1'b1, 1'b1, RESET_CYCLES);
        release_edge = core_edges;
        expiry_edge = release_edge + 2 * PRESCALE * TIMEOUT_TICKS;
        dma_ready_percent = 100;

        // Open a sector at once, then every other slot one prescaler period later
        load_key(0);
        expiring = make_sector(new_tag(), 8'h83, new_lba(), 0);
        send(data_packet(expiring.tag, expiring.cmd, 0, expiring.lba, 0, 512));
        wait_ingress();
        if (core_edges - release_edge >= 2 * PRESCALE)
            fail("timeout: the first sector after the reset opened after the first prescaler tick");
        wait_pkt(PRESCALE + 40);
        open_fillers(NUM_SLOTS - 1, 0);
        wait_ingress();

        // Queue copies of the expiring sector behind lane load just before it expires
        // Its slot is then freed with the copies still in flight, and the next sector takes that slot.
        while (core_edges < expiry_edge - 2 * EXPIRY_LEAD)
            wait_pkt(1);
        send_burst(62);
        copies = data_packet(expiring.tag, expiring.cmd, 0, expiring.lba, 0, 512);
        send(copies);
        successor = make_sector(new_tag(), 8'h84, new_lba(), 0);
        send(pi_packet(successor.tag, successor.cmd, 0, successor.lba, 1));
        send(data_packet(successor.tag, successor.cmd, 0, successor.lba, 0, 512));
        wait_released(sector_id(successor), 2 * PRESCALE);
        foreach (record_ids[i])
            if (record_ids[i] == sector_id(expiring))
                record_edge = record_edges[i];
        $display("timeout: copies accepted %0d, record %0d clk_core cycles after the reset pins rose, expiry due at %0d",
                 copies.accepted_edge - release_edge, record_edge - release_edge, expiry_edge - release_edge);
        if (!copies.done || copies.accepted_edge >= expiry_edge)
            fail("timeout: the copies of the expiring sector were not queued before its expiry");
        if (status_of(expiring) != TIMED_OUT || record_edge < 0)
            fail("timeout: the sector opened after the reset not released with status 4");
        else if (record_edge < expiry_edge - 2 * EXPIRY_EARLY || record_edge > expiry_edge + 2 * DECIDE_SLACK)
            fail($sformatf("timeout: status 4 record %0d clk_core cycles after the reset, expected %0d to %0d",
                           record_edge - release_edge, expiry_edge - release_edge - 2 * EXPIRY_EARLY,
                           expiry_edge - release_edge + 2 * DECIDE_SLACK));
        if (status_of(successor) != VERIFIED)
            fail("timeout: the sector on the slot freed by expiry not verified");
        wait_records(2 * PRESCALE + 2000);
        filler_sectors.delete();
        burst_filler = 0;
        burst_granule = 0;

        load_key(0);
        wait_ingress();

        $display("timeout: three incomplete sectors and a stall");
        no_granule = make_sector(new_tag(), 8'h80, new_lba(), 0);
        send(pi_packet(no_granule.tag, no_granule.cmd, 0, no_granule.lba, 1));
        send_granules(no_granule, 0, 31);
        no_guard = make_sector(new_tag(), 8'h81, new_lba(), 0);
        send(data_packet(no_guard.tag, no_guard.cmd, 0, no_guard.lba, 0, 512));
        guard_only = make_sector(new_tag(), 8'h82, new_lba(), 0);
        send(pi_packet(guard_only.tag, guard_only.cmd, 0, guard_only.lba, 1));
        wait_pkt(1000);

        // Timers stop while the link is stalled
        dma_hold_low = 1'b1;
        stalled = send_sector(0);
        wait_pkt(1500);
        dma_hold_low = 1'b0;
        wait_records(TIMEOUT_MAX + 2000);
        if (status_of(no_granule) != TIMED_OUT || status_of(no_guard) != TIMED_OUT || status_of(guard_only) != TIMED_OUT)
            fail("timeout: incomplete sectors not released with status 4");

        $display("timeout: late pieces after expiry");
        send_granules(no_granule, 31, 1);
        send(pi_packet(no_guard.tag, no_guard.cmd, 0, no_guard.lba, 1));
        send(data_packet(guard_only.tag, guard_only.cmd, 0, guard_only.lba, 0, 512));
        after = send_sector(0);
        wait_records();
        if (releases_of(no_granule) != 1 || releases_of(no_guard) != 1 || releases_of(guard_only) != 1)
            fail("timeout: a late piece gave a second record");
        if (status_of(after) != VERIFIED)
            fail("timeout: sector after the expiry not verified");

        // Last granules on either side of the expiry tick
        $display("timeout: last granules %0d clk_pkt cycles before the earliest expiry tick and %0d after the latest",
                 COMPLETION_MARGIN, LATE_PIECE);
        $display("timeout: times below in clk_core cycles after the reset pins rose");
        dma_ready_percent = 100;
        dma_hold_low = 1'b0;
        pulse_reset(1'b1, 1'b1, 1'b1, RESET_CYCLES);
        release_edge = core_edges;
        expiry_edge = release_edge + 2 * PRESCALE * TIMEOUT_TICKS;
        load_key(0);
        in_time = make_sector(new_tag(), 8'h85, new_lba(), 0);
        too_late = make_sector(new_tag(), 8'h86, new_lba(), 0);
        send(pi_packet(in_time.tag, in_time.cmd, 0, in_time.lba, 1));
        send_granules(in_time, 0, 31);
        send(pi_packet(too_late.tag, too_late.cmd, 0, too_late.lba, 1));
        send_granules(too_late, 0, 31);
        wait_ingress();
        if (core_edges - release_edge >= 2 * PRESCALE)
            fail("timeout: the sectors opened after the reset opened after the first prescaler tick");

        // A packet queued between clk_pkt edges is offered at the next one and accepted at the one after
        last_granule = data_packet(in_time.tag, in_time.cmd, 0, in_time.lba, 496, 16);
        while (core_edges + 3 < expiry_edge - 2 * COMPLETION_MARGIN)
            wait_pkt(1);
        send(last_granule);
        wait_accepted(last_granule);

        // A late granule taken before the status 4 record meets the decided slot, not the history
        late_granule = data_packet(too_late.tag, too_late.cmd, 0, too_late.lba, 496, 16);
        while (core_edges + 3 < expiry_edge + 2 * (PRESCALER_START + LATE_PIECE))
            wait_pkt(1);
        send(late_granule);
        wait_accepted(late_granule);
        wait_records();
        wait_pkt(PRESCALE);

        foreach (record_ids[i]) begin
            if (record_ids[i] == sector_id(in_time))
                in_time_edge = record_edges[i];
            if (record_ids[i] == sector_id(too_late))
                too_late_edge = record_edges[i];
        end
        $display("timeout: last granule accepted %0d, record %0d with status %0d, expiry due at %0d",
                 last_granule.accepted_edge - release_edge, in_time_edge - release_edge, status_of(in_time),
                 expiry_edge - release_edge);
        $display("timeout: late granule accepted %0d, record %0d with status %0d, %0d records of its sector",
                 late_granule.accepted_edge - release_edge, too_late_edge - release_edge, status_of(too_late),
                 releases_of(too_late));
        if (last_granule.accepted_edge != expiry_edge - 2 * COMPLETION_MARGIN)
            fail($sformatf("timeout: last granule accepted %0d clk_core cycles after the reset, planned %0d",
                           last_granule.accepted_edge - release_edge,
                           expiry_edge - 2 * COMPLETION_MARGIN - release_edge));
        if (status_of(in_time) != VERIFIED || releases_of(in_time) != 1)
            fail($sformatf("timeout: sector complete %0d clk_pkt cycles before its expiry tick: %0d records, status %0d",
                           COMPLETION_MARGIN, releases_of(in_time), status_of(in_time)));
        if (late_granule.accepted_edge != expiry_edge + 2 * (PRESCALER_START + LATE_PIECE))
            fail($sformatf("timeout: late granule accepted %0d clk_core cycles after the reset, planned %0d",
                           late_granule.accepted_edge - release_edge,
                           expiry_edge + 2 * (PRESCALER_START + LATE_PIECE) - release_edge));
        if (status_of(too_late) != TIMED_OUT || releases_of(too_late) != 1)
            fail($sformatf("timeout: sector complete after its expiry tick: %0d records, status %0d",
                           releases_of(too_late), status_of(too_late)));
    endtask

    // Guard mismatch, dropped packets and slot exhaustion
    task automatic run_errors();
        SectorData sector;
        SectorData sectors [$];
        SectorData extra;
        Packet packet;
        Packet blocked;
        Command wrap;

        load_key(0);
        wait_ingress();

        $display("errors: guard mismatch");
        sector = make_sector(new_tag(), 8'h90, new_lba(), 0);
        send(pi_packet(sector.tag, sector.cmd, 0, sector.lba, 1, 0));
        send(data_packet(sector.tag, sector.cmd, 0, sector.lba, 0, 512));
        wait_records();
        if (status_of(sector) != GUARD_MISMATCH)
            fail("errors: wrong guard not reported as status 1");

        $display("errors: reserved and sop-less packets are dropped");
        sector = make_sector(new_tag(), 8'h91, new_lba(), 0);
        send(pi_packet(sector.tag, sector.cmd, 0, sector.lba, 1));
        send(data_packet(sector.tag, sector.cmd, 0, sector.lba, 0, 200));
        send(reserved_packet(sector.tag, sector.cmd, 0, sector.lba, 480));
        packet = data_packet(sector.tag, sector.cmd, 0, sector.lba, 190, 100);
        for (int p = 0; p < 100; p++)
            packet.payload[p] = ~packet.payload[p];
        packet.no_sop = 1'b1;
        send(packet);
        send(reserved_packet(new_tag(), 8'h92, 0, new_lba(), 64));
        send(data_packet(sector.tag, sector.cmd, 0, sector.lba, 200, 312));
        wait_records();
        if (status_of(sector) != VERIFIED)
            fail("errors: a dropped packet changed a sector");

        $display("errors: a trailing partial PI tuple is ignored");
        sector = make_sector(new_tag(), 8'h94, new_lba(), 0);
        extra = make_sector(sector.tag, sector.cmd, sector.lba + 64'd1, 0);
        packet = pi_packet(sector.tag, sector.cmd, 0, sector.lba, 2, 1);
        packet.payload = new[15](packet.payload);
        send(packet);
        send(data_packet(sector.tag, sector.cmd, 0, sector.lba, 0, 1024));
        send(pi_packet(extra.tag, extra.cmd, 0, extra.lba, 1));
        wait_records();
        if (status_of(sector) != VERIFIED || status_of(extra) != VERIFIED)
            fail("errors: a partial PI tuple was taken as a guard");

        // Run a command from the last LBA into LBA 0, data first and PI after
        $display("errors: a command across the end of the LBA space");
        wrap = new_command(0, 2);
        wrap.lba = 64'hffff_ffff_ffff_ffff;
        for (int s = 0; s < 2; s++)
            void'(make_sector(wrap.tag, wrap.cmd, wrap.lba + 64'(s), 0));
        send(data_packet(wrap.tag, wrap.cmd, 0, wrap.lba, 200, 400));
        send(pi_packet(wrap.tag, wrap.cmd, 0, wrap.lba, 2));
        send(data_packet(wrap.tag, wrap.cmd, 0, wrap.lba, 0, 200));
        send(data_packet(wrap.tag, wrap.cmd, 0, wrap.lba, 600, 424));
        wait_records();
        if (status_of(Stimulus::truth[identity(wrap.tag, wrap.cmd, 64'hffff_ffff_ffff_ffff)]) != VERIFIED
            || status_of(Stimulus::truth[identity(wrap.tag, wrap.cmd, 64'h0)]) != VERIFIED)
            fail("errors: a command across the end of the LBA space not verified");

        $display("errors: slot exhaustion stalls ingress");
        dma_hold_low = 1'b1;
        for (int i = 0; i < NUM_SLOTS; i++)
            sectors.push_back(send_sector(0));
        extra = make_sector(new_tag(), 8'h93, new_lba(), 0);
        blocked = data_packet(extra.tag, extra.cmd, 0, extra.lba, 0, 512);
        send(blocked);
        send(pi_packet(extra.tag, extra.cmd, 0, extra.lba, 1));
        wait_pkt(1200);
        if (blocked.done)
            fail("errors: a 33rd sector was accepted while every slot was busy");
        dma_hold_low = 1'b0;
        wait_records();
        if (status_of(extra) != VERIFIED)
            fail("errors: the stalled sector not verified after a slot was freed");
    endtask

    // Lane retirements held behind one congested staging bank
    task automatic run_lane_hold();
        SectorData queued [$];
        SectorData loaded [$];
        int single = 0;
        int triple = 0;
        int round = 0;
        longint held_before;

        load_key(0);
        wait_ingress();

        // Queue ready sectors behind a stalled link, then open the loaded sectors by their PI
        $display("lane_hold: %0d ready sectors behind a stalled link", HOLD_BACKLOG);
        dma_hold_low = 1'b1;
        for (int i = 0; i < HOLD_BACKLOG; i++)
            queued.push_back(send_sector(0));
        for (int i = 0; i < NUM_SLOTS - HOLD_BACKLOG; i++) begin
            loaded.push_back(make_sector(new_tag(), 8'(random32()), new_lba(), 0));
            send(pi_packet(loaded[i].tag, loaded[i].cmd, 0, loaded[i].lba, 1));
        end
        wait_ingress();
        while (!sample_valid)
            wait_pkt(1);

        // Let the T0 jobs of the loaded sectors finish
        wait_pkt(100);

        // Release the link, so that release reads take every other clk_pkt cycle of each bank
        dma_hold_low = 1'b0;
        dma_ready_percent = 100;
        held_before = beats_held;

        // Alternate bank 0 granules with pauses and bursts
        // Granule 4k of every slot lies in bank 0, so these writes queue on one bank behind the release reads, and
        // the coverage unit holds each lane's retirement for 20 to 40 cycles. Lanes then stall with both output
        // registers full. A pause lets a lane run down to one thread before such a stall, and the burst refills it
        // during the stall, so that two granules can start one cycle apart and retire back to back. The pause steps
        // over three lengths, since the window depends on each lane's phase.
        $display("lane_hold: %0d sectors loaded in rounds of %0d bank 0 granules, a pause and %0d packets",
                 loaded.size(), HOLD_SINGLES, HOLD_BURST);
        while (single < 8 * loaded.size()) begin
            for (int k = 0; k < HOLD_SINGLES && single < 8 * loaded.size(); k++) begin
                send_granules(loaded[single / 8], 4 * (single % 8), 1);
                single++;
            end
            for (int k = 0; k < HOLD_BURST && triple < single; k++) begin
                send_granules(loaded[triple / 8], 4 * (triple % 8) + 1, 3, (k == 0) ? HOLD_PAUSE + round % 3 : 0);
                triple++;
            end
            round++;
        end

        // Complete every loaded sector
        for (; triple < 8 * loaded.size(); triple++)
            send_granules(loaded[triple / 8], 4 * (triple % 8) + 1, 3);
        wait_ingress();
        $display("lane_hold: %0d rounds sent, ingress held for %0d clk_pkt cycles", round, beats_held - held_before);
        wait_records();

        // Check that every sector was verified once
        foreach (queued[i])
            if (status_of(queued[i]) != VERIFIED || releases_of(queued[i]) != 1)
                fail($sformatf("lane_hold: queued sector %0d released %0d times, last status %0d", i,
                               releases_of(queued[i]), status_of(queued[i])));
        foreach (loaded[i])
            if (status_of(loaded[i]) != VERIFIED || releases_of(loaded[i]) != 1)
                fail($sformatf("lane_hold: loaded sector %0d released %0d times, last status %0d", i,
                               releases_of(loaded[i]), status_of(loaded[i])));
    endtask

    // One process for each run keeps each compiled routine small
    bit start_run = 1'b0;
    bit run_done = 1'b0;

    initial begin : workload_run
        wait (start_run);
        if (test_name == "workload") begin
            run_workload();
            run_done = 1'b1;
        end
    end

    initial begin : latency_run
        wait (start_run);
        if (test_name == "latency") begin
            run_latency();
            run_done = 1'b1;
        end
    end

    initial begin : overlap_run
        wait (start_run);
        if (test_name == "overlap") begin
            run_overlap();
            run_done = 1'b1;
        end
    end

    initial begin : pi_order_run
        wait (start_run);
        if (test_name == "pi_order") begin
            run_pi_order();
            run_done = 1'b1;
        end
    end

    initial begin : dma_stall_run
        wait (start_run);
        if (test_name == "dma_stall") begin
            run_dma_stall();
            run_lane_hold();
            run_done = 1'b1;
        end
    end

    initial begin : div_phase_run
        wait (start_run);
        if (test_name == "div_phase") begin
            run_div_phase();
            run_done = 1'b1;
        end
    end

    initial begin : fragments_run
        wait (start_run);
        if (test_name == "fragments") begin
            // Run the decided-sector case alone on +fragment_case=decided
            // The other cases are written for 32 slots, and this one also runs at other slot counts.
            case (fragment_case)
                "": begin
                    run_fragments();
                    run_fragment_free();
                    run_fragment_complete_copy();
                    run_fragment_landed_copies();
                    run_fragment_returned_entries();
                    run_fragment_merged_copies();
                    run_fragment_free_stalled();
                    run_fragment_return_free();
                    run_fragment_decided(KEY_RELOADED);
                    run_fragment_decided(TIMED_OUT);
                end
                "decided": begin
                    run_fragment_decided(KEY_RELOADED);
                    run_fragment_decided(TIMED_OUT);
                end
                default:
                    fail($sformatf("unknown fragment case %s", fragment_case));
            endcase
            run_done = 1'b1;
        end
    end

    initial begin : keys_run
        wait (start_run);
        if (test_name == "keys") begin
            run_keys();
            run_done = 1'b1;
        end
    end

    initial begin : reuse_run
        wait (start_run);
        if (test_name == "reuse") begin
            run_reuse();
            run_done = 1'b1;
        end
    end

    initial begin : resets_run
        wait (start_run);
        if (test_name == "resets") begin
            run_resets();
            run_done = 1'b1;
        end
    end

    initial begin : timeout_run
        wait (start_run);
        if (test_name == "timeout") begin
            run_timeout();
            run_done = 1'b1;
        end
    end

    initial begin : errors_run
        wait (start_run);
        if (test_name == "errors") begin
            run_errors();
            run_done = 1'b1;
        end
    end

    initial begin : lane_hold_run
        wait (start_run);
        if (test_name == "lane_hold") begin
            run_lane_hold();
            run_done = 1'b1;
        end
    end

    initial begin : unknown_run
        wait (start_run);
        if (!(test_name inside {"workload", "latency", "overlap", "pi_order", "dma_stall", "div_phase", "fragments",
                                "keys", "reuse", "resets", "timeout", "errors", "lane_hold"})) begin
            fail($sformatf("unknown test %s", test_name));
            run_done = 1'b1;
        end
        if (fragment_case != "" && test_name != "fragments")
            fail($sformatf("fragment case %s given to test %s", fragment_case, test_name));
    end

    // Main sequence

    initial begin : main
        real high_ns;
        real watchdog_ns;
        longint unsigned seed_mix;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("fragment_case=%s", fragment_case));
        verbose = $test$plusargs("verbose");
        void'($value$plusargs("period_ns=%f", period_ns));
        seed_mix = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
        Stimulus::random_state = (seed_mix == 0) ? 64'h1 : seed_mix;
        for (int i = 0; i < 64; i++) begin
            key_valid[i] = 1'b0;
            Stimulus::build_key1[i] = Stimulus::random128();
            Stimulus::build_key2[i] = Stimulus::random128();
        end
        $display("xts_tb: test=%s seed=%0d period %0.4f ns", test_name, seed, period_ns);

        // Check the bench's own arithmetic
        Cipher::build_sbox();
        known_answers();

        // Watchdog
        case (test_name)
            "workload", "latency", "overlap", "fragments", "keys", "reuse", "errors", "div_phase", "resets", "lane_hold":
                watchdog_ns = 120000.0 * period_ns;
            default:
                watchdog_ns = 400000.0 * period_ns;
        endcase
        fork
            begin
                #(watchdog_ns);
                fail("watchdog expired");
                $display("BENCH FAIL");
                $error("watchdog");
                $finish;
            end
        join_none

        // Clock
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        fork
            forever begin
                #(period_ns - high_ns);
                clk_core = 1'b1;
                #(high_ns);
                clk_core = 1'b0;
            end
        join_none

        // Start the dividers and reset every domain
        // Time the first reset from div_sync, since the dividers run in no known phase before it
        wait_core(4);
        reset_low = 1'b1;
        reset_applied = 1'b0;
        pulse_div_sync(0);
        reset_fall = $realtime;
        wait_core(RESET_CYCLES + 4);
        rst_core_n = 1'b1;
        rst_pkt_n = 1'b1;
        rst_dma_n = 1'b1;
        reset_low = 1'b0;
        reset_rise = $realtime;
        dma_ready = 1'b1;
        wait_core(8);

        start_run = 1'b1;
        wait (run_done);

        // Nothing more may come out
        wait_records();
        wait_pkt(400);
        if (records == 0)
            fail("no records were released");
        $display("%s: %0d records, %0d verified, %0d errors", test_name, records, count_status(VERIFIED), errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d checks failed", errors);
        end
        $finish;
    end

endmodule
