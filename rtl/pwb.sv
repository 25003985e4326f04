// Rankweil-PWB pseudowire bonding and load-balancing engine.
module pwb #(
  parameter int MEMBERS = 17
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // PACKET RECEIVE
  input  logic [31:0]  prx_data,
  input  logic         prx_last,
  input  logic         prx_valid,
  output logic         prx_ready,

  // PACKET TRANSMIT
  output logic [31:0]  ptx_data,
  output logic         ptx_last,
  output logic         ptx_valid,
  input  logic         ptx_ready,

  // FLOW KEY AND RESULT
  input  logic [319:0] fkey_data,
  input  logic         fkey_valid,
  output logic         fkey_ready,
  output logic [19:0]  fres_label,
  output logic [4:0]   fres_member,
  output logic         fres_none,
  output logic         fres_valid,
  input  logic         fres_ready,

  // TDM FROM THE FRAMER
  input  logic [31:0]  tdm_in_data,
  input  logic [1:0]   tdm_in_bundle,
  input  logic         tdm_in_last,
  input  logic         tdm_in_valid,
  output logic         tdm_in_ready,

  // TDM TO THE FRAMER
  output logic [31:0]  tdm_out_data,
  output logic [1:0]   tdm_out_bundle,
  output logic         tdm_out_lost,
  output logic         tdm_out_valid,
  input  logic [3:0]   tdm_out_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import pwb_pkg::*;

  localparam int GROUPS = 2;   // tracker groups of the status read-back
  localparam int GROUP_SIZE = (MEMBERS + GROUPS - 1) / GROUPS;

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  pwb_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  pwb_clock_mux u_apb_clock_mux (
    .functional_clk (pclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  pwb_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // APB BRIDGE
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  pwb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n_async (rst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata)
  );

  // CONFIGURATION AND STATUS
  logic [MEMBERS-1:0]                 ecmp_mask;
  logic [SEED_BITS-1:0]               hash_seed;
  logic [BUNDLES-1:0]                 bundle_enable;
  logic [BUNDLES-1:0][19:0]           playout_delay;
  logic [BUNDLES-1:0][15:0]           wait_limit;
  logic [BUNDLES-1:0][15:0]           max_lead;
  logic [BUNDLES-1:0][7:0]            late_limit;
  logic [BUNDLES-1:0][31:0]           pattern;
  logic [MEMBERS-1:0]                 member_enable;
  logic [MEMBERS-1:0]                 member_rx_active;
  logic [MEMBERS-1:0]                 member_tx_active;
  logic [MEMBERS-1:0][1:0]            member_bundle;
  logic [MEMBERS-1:0]                 member_changed;
  logic [MEMBERS-1:0]                 delay_clear;

  logic [BUNDLES-1:0][1:0]            bundle_state;
  logic [BUNDLES-1:0][15:0]           expected;
  logic [MEMBERS-1:0]                 flushing;
  logic [BUNDLES-1:0]                 bundle_flushing;

  logic                               status_read;
  logic [9:0]                         status_address;
  logic [31:0]                        status_data;
  logic [MEMBERS-1:0][31:0]           tracker_status;
  logic [31:0]                        pick_status;
  logic [31:0]                        striper_status;
  logic [31:0]                        writer_status;
  logic [31:0]                        flush_status;

  pwb_regs #(
    .MEMBERS (MEMBERS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .ecmp_mask          (ecmp_mask),
    .hash_seed          (hash_seed),
    .bundle_enable      (bundle_enable),
    .playout_delay      (playout_delay),
    .wait_limit         (wait_limit),
    .max_lead           (max_lead),
    .late_limit         (late_limit),
    .pattern            (pattern),
    .member_enable      (member_enable),
    .member_rx_active   (member_rx_active),
    .member_tx_active   (member_tx_active),
    .member_bundle      (member_bundle),
    .member_changed     (member_changed),
    .delay_clear        (delay_clear),
    .status_read        (status_read),
    .status_address     (status_address),
    .status_data        (status_data)
  );

  // RING FLUSH
  logic [BUNDLES-1:0] restart_request;

  pwb_flush #(
    .MEMBERS (MEMBERS)
  ) u_flush (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .member_changed  (member_changed),
    .member_bundle   (member_bundle),
    .bundle_enable   (bundle_enable),
    .restart_request (restart_request),
    .flushing        (flushing),
    .bundle_flushing (bundle_flushing),
    .status_read     (status_read),
    .status_address  (status_address),
    .status_data     (flush_status)
  );

  // FLOW HASHER
  pwb_hasher #(
    .MEMBERS (MEMBERS)
  ) u_hasher (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hash_seed   (hash_seed),
    .ecmp_mask   (ecmp_mask),
    .fkey_data   (fkey_data),
    .fkey_valid  (fkey_valid),
    .fkey_ready  (fkey_ready),
    .fres_label  (fres_label),
    .fres_member (fres_member),
    .fres_none   (fres_none),
    .fres_valid  (fres_valid),
    .fres_ready  (fres_ready)
  );

  // TRANSMIT: STRIPER, CHANNEL C, FIFO
  logic        stripe_valid;
  logic        stripe_last;
  logic [31:0] stripe_data;
  logic        fifo_word_valid;
  logic        fifo_word_last;
  logic [31:0] fifo_word_data;
  logic        fifo_credit;
  logic        stripe_credit;

  pwb_striper #(
    .MEMBERS (MEMBERS)
  ) u_striper (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tdm_in_data      (tdm_in_data),
    .tdm_in_bundle    (tdm_in_bundle),
    .tdm_in_last      (tdm_in_last),
    .tdm_in_valid     (tdm_in_valid),
    .tdm_in_ready     (tdm_in_ready),
    .member_enable    (member_enable),
    .member_tx_active (member_tx_active),
    .member_rx_active (member_rx_active),
    .member_bundle    (member_bundle),
    .pattern          (pattern),
    .word_valid       (stripe_valid),
    .word_last        (stripe_last),
    .word_data        (stripe_data),
    .credit_return    (stripe_credit),
    .status_read      (status_read),
    .status_address   (status_address),
    .status_data      (striper_status)
  );

  pwb_pipe #(
    .WIDTH  (34),
    .STAGES (TX_CHANNEL_STAGES)
  ) u_chan_c_tx_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  ({stripe_valid, stripe_last, stripe_data}),
    .data_out ({fifo_word_valid, fifo_word_last, fifo_word_data})
  );

  pwb_pipe #(
    .WIDTH  (1),
    .STAGES (TX_CHANNEL_STAGES)
  ) u_chan_c_credit_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (fifo_credit),
    .data_out (stripe_credit)
  );

  pwb_tx_fifo u_tx_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .word_valid    (fifo_word_valid),
    .word_last     (fifo_word_last),
    .word_data     (fifo_word_data),
    .credit_return (fifo_credit),
    .ptx_data      (ptx_data),
    .ptx_last      (ptx_last),
    .ptx_valid     (ptx_valid),
    .ptx_ready     (ptx_ready)
  );

  // RECEIVE: EXPECTED NUMBERS BACK TO THE WRITER
  logic [BUNDLES-1:0][15:0] writer_expected;
  logic [BUNDLES-1:0]       writer_playing;
  logic [BUNDLES-1:0]       writer_kept;
  logic [BUNDLES-1:0][11:0] writer_kept_head;
  logic [BUNDLES-1:0]       bundle_playing;
  logic [BUNDLES-1:0]       expected_kept;
  logic [BUNDLES-1:0][11:0] kept_head;

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_playing
    assign bundle_playing[bundle] = bundle_state[bundle] == STATE_PLAYING;
  end

  pwb_pipe #(
    .WIDTH  (BUNDLES * 30),
    .STAGES (RETURN_STAGES)
  ) u_expected_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  ({bundle_playing, expected_kept, kept_head, expected}),
    .data_out ({writer_playing, writer_kept, writer_kept_head, writer_expected})
  );

  // RECEIVE: MEMBER WRITER
  logic                     write_valid;
  logic [3:0]               write_bank;
  logic [8:0]               write_addr;
  logic [31:0]              write_data;
  logic [MEMBERS-1:0][3:0]  next_slot;
  logic [MEMBERS-1:0]       ring_full;
  logic                     header_event;
  logic [4:0]               header_member;
  logic [15:0]              header_lead;
  logic                     header_measured;
  logic                     header_far_rx;
  logic                     reserve_event;
  logic [4:0]               reserve_member;
  logic [11:0]              reserve_seq;
  logic                     rewind_event;
  logic [4:0]               rewind_member;
  logic                     commit_event;
  logic [4:0]               commit_member;
  logic [3:0]               commit_slot;
  logic                     drop_event;
  logic [4:0]               drop_member;
  logic [1:0]               drop_cause;

  pwb_writer #(
    .MEMBERS (MEMBERS)
  ) u_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .prx_data         (prx_data),
    .prx_last         (prx_last),
    .prx_valid        (prx_valid),
    .prx_ready        (prx_ready),
    .member_enable    (member_enable),
    .member_rx_active (member_rx_active),
    .member_bundle    (member_bundle),
    .flushing         (flushing),
    .expected         (writer_expected),
    .expected_kept    (writer_kept),
    .kept_head        (writer_kept_head),
    .playing          (writer_playing),
    .late_limit       (late_limit),
    .next_slot        (next_slot),
    .ring_full        (ring_full),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .header_event     (header_event),
    .header_member    (header_member),
    .header_lead      (header_lead),
    .header_measured  (header_measured),
    .header_far_rx    (header_far_rx),
    .reserve_event    (reserve_event),
    .reserve_member   (reserve_member),
    .reserve_seq      (reserve_seq),
    .rewind_event     (rewind_event),
    .rewind_member    (rewind_member),
    .commit_event     (commit_event),
    .commit_member    (commit_member),
    .commit_slot      (commit_slot),
    .drop_event       (drop_event),
    .drop_member      (drop_member),
    .drop_cause       (drop_cause),
    .restart_request  (restart_request),
    .status_read      (status_read),
    .status_address   (status_address),
    .status_data      (writer_status)
  );

  // RECEIVE: MEMBER TRACKERS
  logic [MEMBERS-1:0]        taken;
  logic [MEMBERS-1:0]        consumed;
  logic [MEMBERS-1:0]        tracker_taken;
  logic [MEMBERS-1:0]        tracker_consumed;
  logic [MEMBERS-1:0]        offer_valid;
  logic [MEMBERS-1:0][3:0]   offer_slot;
  logic [MEMBERS-1:0][11:0]  offer_fragment;
  logic [MEMBERS-1:0]        offer_new;
  logic [MEMBERS-1:0]        offer_held;
  logic [MEMBERS-1:0]        offer_alone;
  logic [GROUPS-1:0][31:0]   group_status;

  pwb_pipe #(
    .WIDTH  (2 * MEMBERS),
    .STAGES (RETURN_STAGES)
  ) u_return_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  ({taken, consumed}),
    .data_out ({tracker_taken, tracker_consumed})
  );

  for (genvar member = 0; member < MEMBERS; member++) begin : g_tracker
    pwb_tracker #(
      .INDEX (member)
    ) u_tracker (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .flushing           (flushing[member]),
      .header_event       (header_event),
      .header_member      (header_member),
      .header_lead        (header_lead),
      .header_measured    (header_measured),
      .header_far_rx      (header_far_rx),
      .reserve_event      (reserve_event),
      .reserve_member     (reserve_member),
      .reserve_seq        (reserve_seq),
      .rewind_event       (rewind_event),
      .rewind_member      (rewind_member),
      .commit_event       (commit_event),
      .commit_member      (commit_member),
      .commit_slot        (commit_slot),
      .drop_event         (drop_event),
      .drop_member        (drop_member),
      .drop_cause         (drop_cause),
      .next_slot          (next_slot[member]),
      .ring_full          (ring_full[member]),
      .taken              (tracker_taken[member]),
      .consumed           (tracker_consumed[member]),
      .offer_valid        (offer_valid[member]),
      .offer_slot         (offer_slot[member]),
      .offer_fragment     (offer_fragment[member]),
      .offer_new          (offer_new[member]),
      .offer_held         (offer_held[member]),
      .offer_alone        (offer_alone[member]),
      .delay_clear        (delay_clear[member]),
      .status_read        (status_read),
      .status_address     (status_address),
      .status_data        (tracker_status[member])
    );
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;
    localparam int COUNT = (MEMBERS - FIRST < GROUP_SIZE) ? MEMBERS - FIRST : GROUP_SIZE;

    // Status words of the group
    logic [31:0] members_status;

    always_comb begin
      members_status = '0;
      for (int member = FIRST; member < FIRST + COUNT; member++) begin
        members_status = members_status | tracker_status[member];
      end
    end

    pwb_pipe #(
      .WIDTH  (32),
      .STAGES (1)
    ) u_status_pipe (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  (members_status),
      .data_out (group_status[group])
    );
  end

  // REALIGNER PICK
  logic        read_valid;
  logic [3:0]  read_bank;
  logic [8:0]  read_addr;
  logic [1:0]  read_bundle;
  logic        read_lost;

  pwb_pick #(
    .MEMBERS (MEMBERS)
  ) u_pick (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tdm_out_ready    (tdm_out_ready),
    .bundle_enable    (bundle_enable),
    .playout_delay    (playout_delay),
    .wait_limit       (wait_limit),
    .max_lead         (max_lead),
    .member_enable    (member_enable),
    .member_rx_active (member_rx_active),
    .member_bundle    (member_bundle),
    .flushing         (flushing),
    .bundle_flushing  (bundle_flushing),
    .offer_valid      (offer_valid),
    .offer_slot       (offer_slot),
    .offer_fragment   (offer_fragment),
    .offer_new        (offer_new),
    .offer_held       (offer_held),
    .offer_alone      (offer_alone),
    .taken            (taken),
    .consumed         (consumed),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .read_bundle      (read_bundle),
    .read_lost        (read_lost),
    .bundle_state     (bundle_state),
    .expected         (expected),
    .expected_kept    (expected_kept),
    .kept_head        (kept_head),
    .status_read      (status_read),
    .status_address   (status_address),
    .status_data      (pick_status)
  );

  // STATUS READ-BACK
  // Each place ORs its units' words into one register, so every status word reaches the
  // register file two edges after the broadcast, which its read pipeline counts on.
  logic [31:0] spine_status;
  logic [31:0] west_status;

  pwb_pipe #(
    .WIDTH  (32),
    .STAGES (1)
  ) u_spine_status_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (pick_status | striper_status),
    .data_out (spine_status)
  );

  pwb_pipe #(
    .WIDTH  (32),
    .STAGES (1)
  ) u_west_status_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (writer_status | flush_status),
    .data_out (west_status)
  );

  always_comb begin
    status_data = spine_status | west_status;
    for (int group = 0; group < GROUPS; group++) begin
      status_data = status_data | group_status[group];
    end
  end

  // WRITE CHANNELS
  // One copy of the write bus for each channel that faces the banks' write ports.
  localparam int CHANNELS = 4;

  logic [CHANNELS-1:0]        channel_valid;
  logic [CHANNELS-1:0][3:0]   channel_bank;
  logic [CHANNELS-1:0][8:0]   channel_addr;
  logic [CHANNELS-1:0][31:0]  channel_data;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_write_channel
    pwb_pipe #(
      .WIDTH  (46),
      .STAGES (1)
    ) u_write_pipe (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({write_valid, write_bank, write_addr, write_data}),
      .data_out ({channel_valid[channel], channel_bank[channel], channel_addr[channel], channel_data[channel]})
    );
  end

  // BANKS AND READ SELECT CHAINS
  // The chains run north along the read channels into the logic band: banks 0, 3, 1, 4 in
  // channel 1 and then 2, 5 in channel 3; banks 9, 6 in channel 3 and then 10, 7, 11, 8 in
  // channel 5. Each entry names the bank before.
  localparam int CHAIN_PREVIOUS [BANKS] = '{-1, 3, 4, 0, 1, 2, 9, 10, 11, -1, 6, 7};

  // Write bus copy of each bank, by the channel that its write port faces
  localparam int WRITE_CHANNEL [BANKS] = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 1, 2, 2};

  logic [BANKS-1:0][31:0] bank_chain;
  logic [1:0][31:0]       read_channel_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int CHANNEL = WRITE_CHANNEL[bank];
    localparam int PREVIOUS = CHAIN_PREVIOUS[bank];

    logic [31:0] chain_in;

    if (PREVIOUS < 0) begin : g_chain_start
      assign chain_in = '0;
    end else begin : g_chain_link
      assign chain_in = bank_chain[PREVIOUS];
    end

    pwb_bank #(
      .INDEX (bank)
    ) u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .write_valid (channel_valid[CHANNEL]),
      .write_bank  (channel_bank[CHANNEL]),
      .write_addr  (channel_addr[CHANNEL]),
      .write_data  (channel_data[CHANNEL]),
      .read_valid  (read_valid),
      .read_bank   (read_bank),
      .read_addr   (read_addr),
      .read_lost   (read_lost),
      .chain_in    (chain_in),
      .chain_out   (bank_chain[bank])
    );
  end

  assign read_channel_data = {bank_chain[8], bank_chain[5]};

  // PLAYOUT
  pwb_playout u_playout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_valid     (read_valid),
    .read_bundle    (read_bundle),
    .read_lost      (read_lost),
    .channel_data   (read_channel_data),
    .pattern        (pattern),
    .tdm_out_data   (tdm_out_data),
    .tdm_out_bundle (tdm_out_bundle),
    .tdm_out_lost   (tdm_out_lost),
    .tdm_out_valid  (tdm_out_valid)
  );

endmodule
