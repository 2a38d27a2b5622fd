// Network processor model: link framing, messages, key installs, scoreboard
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <climits>
#include <string>
#include <vector>

#include "tlsr_ref.h"

namespace tb {

constexpr int kLinks = 3;
constexpr int kRingBytes = 16384;
constexpr int kBoundaryCharge = 2048;
constexpr int kStreamPerFrame = 1484;
constexpr int kLinkHeader = 16;
constexpr int kMinPayload = 46;
constexpr int kGap = 12;
constexpr uint16_t kEtherType = 0x88B5;
constexpr int64_t kNs = 1000;   // time is in picoseconds
constexpr int64_t kUs = 1000 * kNs;
constexpr int64_t kFlushBound = 100 * kUs;

inline bool serial_lt(uint32_t a, uint32_t b) { return int32_t(a - b) < 0; }
inline bool serial_le(uint32_t a, uint32_t b) { return int32_t(a - b) <= 0; }

uint32_t crc32(const uint8_t* data, size_t length);

class Rng {
 public:
  explicit Rng(uint64_t seed = 1) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state_ ^= state_ >> 12;
    state_ ^= state_ << 25;
    state_ ^= state_ >> 27;
    return state_ * 0x2545F4914F6CDD1Dull;
  }
  uint32_t below(uint32_t n) { return n ? uint32_t(next() % n) : 0; }
  int range(int lo, int hi) { return lo + int(below(uint32_t(hi - lo + 1))); }
  bool chance(double p) { return double(next() >> 11) * 0x1.0p-53 < p; }

 private:
  uint64_t state_;
};

// Settings of one run, from plusargs or from a self-test
struct Settings {
  std::string suite = "smoke";
  int sku = 0;
  int flows = 8;               // flows in use
  int flow_count = 512;        // FLOWS of the design
  uint64_t seed = 1;
  uint64_t bytes_per_flow = 16384;
  int span_min = 1, span_max = 1500;
  double ctype_change = 0.02;  // chance that a span changes content type
  int limit = 16385;
  uint32_t flow_window = 1u << 30;   // server window beyond what was received
  uint32_t our_window = 1u << 20;    // our receive window towards the engine
  int64_t reaction_ps = 2 * kUs;
  int64_t ack_delay_ps = 1 * kUs;
  int64_t ack_interval_ps = 10 * kUs;
  int64_t retx_timeout_ps = 50 * kUs;
  double tx_drop = 0, tx_bad_fcs = 0, rx_drop = 0, rx_bad_fcs = 0;
  double ppm[kLinks] = {60, -45, 25};
  double ppm_sweep = 0;        // ppm per microsecond of wander, 0 for fixed
  int suites_mask = 0;         // 1 AES-128, 2 AES-256, 4 ChaCha; 0 for the SKU's own
  int64_t time_limit_ps = 5000 * kUs;
  int retx_cycles = 0;         // RETX_TIMEOUT written at the start, 0 keeps the default
  int heavy_flows = 0;         // flows 0 to n-1 send spans of 1,024 to 4,096 bytes
  double light_chance = 1.0;   // chance that any other flow sends when its turn comes
  bool limit_resend = true;    // LIMIT after every RESUME, off only to see its check fail
  bool big_spans = false;      // spans of 1 to 16,384 bytes, log-uniform, sent in messages of 4,096
  int t_flush = 0;             // T_FLUSH written before the traffic starts, 0 keeps the default
  int cut_low = -1;            // CUT_LOW written before the traffic starts, -1 keeps the default
  std::string fault;           // a planted fault of the testbench's own checks
  int stall_cycles = 0;        // core cycles the flow-state pipeline takes nothing, at each stall
  int link_span[kLinks] = {};  // every span of the link's flows has this size, 0 for span_min to span_max
  bool sram_random_parity = false;   // SRAM models power up with random parity bits too
  int epoch_wrap = 0;          // our epoch goes back to 1 when it reaches this, 0 for never
  int ack_interval_cycles = 0; // ACK_INTERVAL written at the start, 0 keeps the default
  int link_block = 0;          // flows 0 to 3n-1 go to links in blocks of n, 0 for flow mod 3
  bool random_flow = false;    // each message goes to a flow of the link drawn at random
  int ctype_spread = 0;        // every span's content type drawn from 20 to 19 + n, 0 for ctype_change
  int64_t traffic_ps = 1000 * kUs;   // traffic of a rate run after its start
  // second count of late bytes, printed beside the strict one; dr15 judges
  // FLOW_LATE by it
  int64_t late_margin_ps = 100 * kUs;
  int verbose = 0;
};

// One run of stream bytes with the same content type, or a key switch
struct Run {
  bool key_switch = false;
  uint8_t value = 0;           // content type, or generation of a switch
  uint64_t start = 0;          // absolute stream byte of the run
  uint64_t length = 0;
  int64_t arrived_ps = -1;     // when the frame with its last byte ended, first time
  bool resent = false;         // crossed a restart, so it has no flush bound
};

struct Boundary {
  uint64_t at;
  uint64_t records_seen;       // records received when it was sent
  bool key_switch = false;     // passed only by a record after it
};

struct Flow {
  int id = 0;
  int link = 0;
  bool used = false;
  // last key installed for each generation, and the key records are
  // sealed under now, which a pending install of the same generation must
  // not replace
  tlsr::Key keys[2];
  bool key_valid[2] = {false, false};
  tlsr::Key active{};
  bool active_valid = false;
  // An install written but not yet answered may already be in use, since
  // its status is read a few microseconds after it lands.
  tlsr::Key written[2];
  bool written_valid[2] = {false, false};
  void take_switch(int generation) {
    gen = generation;
    seq = 0;
    active = written_valid[generation] ? written[generation] : keys[generation];
    active_valid = written_valid[generation] || key_valid[generation];
    switches_taken++;
  }
  int switches_taken = 0;
  int key_serial = 0;

  // what the engine must do next
  int gen = 0;
  uint64_t seq = 0;
  uint32_t position = 0;
  uint32_t edge = 0;           // highest window edge sent
  int limit = 16385;
  int limit_after_resume = 0;  // LIMIT to send with the next RESUME
  int record_max() const { return limit - 1 < 4096 ? limit - 1 : 4096; }

  // window edges are never sent past the cap while it is set
  bool window_capped = false;
  uint32_t window_cap = 0;

  // bytes sent in spans and not yet returned in records
  std::deque<uint8_t> bytes;
  std::deque<Run> runs;
  uint64_t generated = 0;      // absolute stream bytes sent, returned bytes plus pending
  uint64_t returned = 0;
  uint64_t records = 0;
  int last_ctype = -1;

  // processor's own view, which lags by the reaction time
  enum class State { Unused, Installing, Ready, Running } state = State::Unused;
  uint64_t seen_returned = 0;
  uint64_t seen_records = 0;
  uint64_t seen_last_end = 0;
  uint32_t seen_position = 0;
  std::vector<Boundary> boundaries;
  size_t resend_run = 0;       // first run not yet sent since the last restart
  uint64_t resend_offset = 0;

  // test requests
  uint64_t budget = 0;
  int switch_request = -1;     // generation of a KEY_SWITCH to send
  int install_at_switch = -1;  // generation to install once the switch is reached
  bool switch_sent = false;
  int64_t worst_wait_ps = 0;
  int64_t worst_seal_ps = 0;
  uint64_t late_bytes = 0;     // bytes sealed more than kFlushBound after their frame ended
  uint64_t late_margin_bytes = 0;    // the same past late_margin_ps
  uint64_t span_left = 0;      // rest of a big span not yet sent
  bool span_fresh = false;     // the last big span is complete
  bool resume_boundary = true; // count a boundary at the first span after RESUME
  int64_t resume_sent_ps = -1;
  int ctype = 0x17;
  bool held = false;           // no RESUME, and no install after a restart, until cleared

  // key preparations seen at the engine pins
  uint64_t preps = 0;
  int preps_out = 0;
  int64_t prep_out_since = -1;
  int64_t prep_returned_ps = -1;
  int records_out = 0;         // record jobs in engines
};

// Header of one good engine frame
struct EngineFrame {
  int64_t start_ps = 0;
  size_t wire_bytes = 0;       // preamble to FCS
  bool restart = false, echo_valid = false;
  uint8_t epoch = 0, echo = 0;
  uint32_t offset = 0, ack = 0, window = 0;
  size_t stream = 0;
};

enum class QspiKind { Write, Read, Install };

struct QspiOp {
  QspiKind kind = QspiKind::Write;
  uint32_t address = 0;
  std::vector<uint32_t> words;
  int count = 1;
  // install
  int flow = -1, gen = 0, expect = 0, link = 0, suite = 0;
  bool update = false;         // ACTIVE is allowed when the link restarted meanwhile
  bool in_force = false;       // the key in force, installed again after a restart
  uint64_t restarts_before = 0;
  int64_t started_ps = -1;
  tlsr::Key key{};
  std::function<void(const std::vector<uint32_t>&)> done;
  std::function<void(int)> install_done;
  int phase = 0;
  int polls = 0;
  bool urgent = false;         // goes ahead of an install that polls
};

class World;

// Processor end of one link
class Link {
 public:
  Link(World& world, int index);

  // pin-level hooks, one call per byte time
  int drive(int64_t now, uint8_t& data, bool& dv, bool& er);
  void sample(int64_t now, uint8_t data, bool dv, bool er);

  // the engine's writes into this link's egress ring, to time each seal
  void ring_write(int address, int enables, int64_t now) {
    for (int i = 0; i < 8; i++)
      if (enables >> i & 1) ring_written_[size_t((address * 8 + i) % kRingBytes)] = now;
  }

  void stop_clock(int64_t from, int64_t length) { stop_from_ = from; stop_until_ = from + length; }
  bool clock_stopped(int64_t now) const { return now >= stop_from_ && now < stop_until_; }

  // Our receive side is lost: engine frames are dropped for a while and we
  // restart at once.
  void lose_receive(int64_t now, int64_t length);
  void block_receive(int64_t now, int64_t length) { rx_block_until_ = now + length; }
  // one more copy of our last restart frame, as a late periodic copy
  void send_restart_copy() { restart_copy_ = true; }
  void send_message(const std::vector<uint8_t>& bytes) { message(bytes); }
  bool all_acked() const { return snd_una_ == snd_max_ && txbuf_.empty(); }
  void start_frame_now() { gap_left_ = 0; }
  // These stream bytes go out as a frame of their own, once everything
  // before them has been sent, and we restart right after that frame.
  void send_then_restart(std::vector<uint8_t> bytes) { inject_ = std::move(bytes); }
  bool injecting() const { return !inject_.empty(); }
  // no restart frame of ours goes out before this time
  void hold_restart(int64_t until) { restart_hold_until_ = until; }
  bool in_restart() const { return in_restart_; }
  bool up() const { return !in_restart_ && peer_accepted_; }
  uint8_t peer_epoch() const { return peer_epoch_; }
  uint8_t epoch() const { return epoch_; }
  uint8_t last_echo() const { return last_echo_; }
  uint32_t received() const { return rcv_nxt_; }

  // A restart of our own, now or at a set time, with the given epoch (-1
  // takes the next one). A planned restart sends its first frame at once,
  // so the suite keeps the link quiet before it.
  void restart_now(int64_t now, int epoch);
  void restart_at(int64_t when, int epoch) {
    restart_at_ps_ = when;
    restart_epoch_ = epoch;
  }
  bool restart_planned() const { return restart_at_ps_ >= 0; }
  void set_quiet(bool on) { quiet_ = on; }
  bool wire_idle() const { return !frame_on_wire_ && gap_left_ == 0; }

  // Our ack stays where it is and our frames carry at most `cap` stream
  // bytes, until release_ack sends the ack at once in a frame of its own.
  void freeze_ack(uint32_t cap) {
    ack_frozen_ = true;
    frozen_ack_ = ack_sent_;
    frame_cap_ = cap;
  }
  void release_ack() {
    ack_frozen_ = false;
    frame_cap_ = kStreamPerFrame;
    ack_now_ = true;
  }
  bool ack_frozen() const { return ack_frozen_; }

  // suite hooks: an engine frame's offset is in, and a good engine frame ended
  std::function<void(int64_t start_ps, uint32_t offset, bool restart)> on_header;
  std::function<void(const EngineFrame&)> on_frame;

  // figures
  uint64_t rx_frames = 0, rx_drops = 0, rx_injected = 0, rx_injected_data = 0, tx_frames = 0,
           tx_injected = 0, tx_bad_fcs = 0,
           gobacks = 0, restarts = 0, chunks = 0, tx_busy = 0, rx_busy = 0, rx_cycles = 0,
           tx_cycles = 0, rx_stream = 0, peer_epochs = 0, ups = 0, rx_blocked = 0,
           repeats = 0, repeat_bytes = 0;   // engine frames below our receive offset, compared
  // when we last left restart, and our frames sent by then
  int64_t up_ps = -1;
  uint64_t tx_frames_at_up = 0;
  int64_t worst_shut_ps = 0;   // longest time with stream queued and no window
  int64_t worst_seal_ps = 0;   // worst wait of a byte of this link to sealing
  int64_t worst_seal_at_ps = -1;
  int worst_seal_flow = -1;
  uint64_t heavy_bytes = 0, light_bytes = 0;   // chunk bytes received in the window
  bool in_window(int64_t t) const { return measure_from > 0 && t >= measure_from && t < measure_until; }
  int64_t measure_from = 0, measure_until = INT64_MAX;

 private:
  friend class World;
  World& world_;
  int index_;
  Rng rng_;

  // clock
  double phase_error_ = 0;
  int64_t stop_from_ = -1, stop_until_ = -1;

  // transmit framing
  std::vector<uint8_t> frame_;
  size_t frame_pos_ = 0;
  bool frame_on_wire_ = false;
  int gap_left_ = 0;
  int64_t shut_since_ = -1;
  std::deque<uint8_t> txbuf_;  // stream from snd_una on
  uint32_t snd_una_ = 0, snd_nxt_ = 0, snd_max_ = 0;
  uint32_t peer_window_ = 0;
  int64_t last_ack_move_ = 0;
  int64_t last_frame_ps_ = -1;
  int64_t next_restart_ps_ = 0;
  bool quiet_ = false;
  bool ack_frozen_ = false, ack_now_ = false;
  uint32_t frozen_ack_ = 0;
  uint32_t frame_cap_ = kStreamPerFrame;

  // restart handshake
  bool in_restart_ = true;
  uint8_t epoch_ = 1;
  uint8_t peer_epoch_ = 0;
  bool peer_accepted_ = false;
  int64_t rx_block_until_ = -1;
  bool restart_copy_ = false;
  uint8_t copy_header_[3] = {};
  int64_t restart_at_ps_ = -1;
  int restart_epoch_ = -1;
  bool epoch_sent_[256] = {};
  bool echo_reported_[256] = {};

  // fields of the engine's ordinary frames in its current epoch
  int fields_epoch_ = -1;
  bool fields_seen_ = false, fields_echo_valid_ = false;
  uint8_t fields_echo_ = 0, last_echo_ = 0;
  uint32_t top_ack_ = 0, top_window_ = 0;
  std::vector<uint8_t> inject_;
  bool restart_after_frame_ = false;
  int64_t restart_hold_until_ = -1;

  // receive framing
  std::vector<uint8_t> rx_frame_;
  int64_t rx_start_ps_ = 0;
  bool rx_in_frame_ = false, rx_error_ = false;
  int rx_gap_ = 100;
  uint32_t rcv_nxt_ = 0;
  uint32_t window_sent_ = 0;
  uint32_t ack_sent_ = 0;
  int64_t rcv_moved_ps_ = 0;
  std::vector<uint8_t> chunk_;
  std::vector<uint8_t> rx_history_ = std::vector<uint8_t>(32768);   // engine stream by offset
  std::vector<int64_t> ring_written_ = std::vector<int64_t>(kRingBytes, -1);
  int64_t chunk_sealed_ = -1;

  // span ends still waiting for the frame that carries them
  struct Stamp {
    uint32_t end;
    int flow;
    uint64_t start;
  };
  std::deque<Stamp> stamps_;

  // message generation
  size_t rr_ = 0;
  std::vector<int> flows_;

  void enter_restart(int64_t now, const char* why);
  void leave_restart(int64_t now);
  bool build_frame(int64_t now);
  void put_frame(const uint8_t* header, const uint8_t* stream, size_t length, bool restart);
  void generate();
  void generate_random();
  bool generate_for(Flow& flow);
  void message(const std::vector<uint8_t>& bytes);
  void receive_frame(int64_t now);
  void check_fields(const EngineFrame& frame);
  void receive_stream(uint32_t offset, const uint8_t* data, size_t length);
};

// All flows, the three links, the QSPI queue and the scoreboard
class World {
 public:
  explicit World(const Settings& settings);

  Settings settings;
  std::vector<Flow> flows;
  std::vector<Link> links;
  Rng rng;
  int64_t now = 0;

  // checks
  int errors = 0;
  void error(const char* format, ...);
  void note(const char* format, ...);
  uint64_t records_checked = 0, bytes_checked = 0;
  int64_t worst_wait_ps = 0;
  int64_t grace_until = -1;    // bad engine frames are excused until then (resets)
  bool qspi_ready = false;     // the register port is out of reset

  // processor reactions that wait for the reaction time
  std::multimap<int64_t, std::function<void()>> pending;
  void later(int64_t delay, std::function<void()> action) {
    pending.emplace(now + delay, std::move(action));
  }
  void run_pending(int64_t time);

  // keys
  tlsr::Key make_key(int flow, int serial, tlsr::Suite suite);
  tlsr::Suite pick_suite(int flow) const;
  QspiOp& install(int flow, int gen, int expect, std::function<void(int)> done = nullptr,
                  bool new_key = false, bool front = false);
  void install_update(int flow, int gen, int expect, std::function<void(int)> done = nullptr,
                      bool new_key = true, bool urgent = false);
  void install_in_force(int flow);
  void on_link_restart(int link);
  void on_link_up(int link);
  void use_flow(int flow);

  // QSPI queue, served by the testbench's master
  std::deque<QspiOp> qspi;
  bool qspi_busy() const { return !qspi.empty(); }
  void qspi_write(uint32_t address, std::vector<uint32_t> words);
  void qspi_read(uint32_t address, int count, std::function<void(const std::vector<uint32_t>&)> done);
  // next primitive transaction: 0 none, 1 write, 2 read
  int qspi_next(uint32_t& address, std::vector<uint32_t>& words, int& count);
  void qspi_finished(const std::vector<uint32_t>& read_words);
  void qspi_urgent(QspiOp op);
  bool qspi_in_flight = false;
  int64_t last_install_ps = -1;
  int installs_done = 0, installs_refused = 0;

  // scoreboard
  // sealed_ps is when the engine wrote the chunk's last byte, -1 if unknown
  void check_chunk(int link, const std::vector<uint8_t>& chunk, int64_t sealed_ps = -1);
  int64_t worst_seal_wait_ps = 0;
  uint64_t seal_times_seen = 0;
  uint64_t resealed_records = 0, resent_switches = 0;

  // engine jobs and results, from nets of tlsr_top
  void job(int slot, int flow, int link, bool prep, int epoch, int link_epoch, int length);
  void results(int count);
  void result(int slot, int flow, bool prep, int epoch);
  void epoch_moved(int link, int epoch);
  void slots_reset();
  uint64_t jobs = 0, preps = 0, stale_jobs = 0, multi_results = 0, worst_results = 0;
  int preps_lost = 0;          // prep jobs still in a slot when its reset ended
  int io_resets_placed = 0;    // io_clk resets that tb_top placed at a job
  int64_t epoch_moved_ps[kLinks] = {-1, -1, -1};
  int epoch_moves[kLinks] = {};
  int engine_epoch[kLinks] = {};
  uint64_t stale_results = 0;   // record results of an epoch older than the link's

  // release walks: jobs in engines when a link went down, and results that
  // came in while its walk could still run
  void link_down_changed(int link, int level);
  int64_t down_rise_ps[kLinks] = {-1, -1, -1};
  int jobs_out[kLinks] = {};
  std::vector<int> jobs_at_loss;
  uint64_t results_in_walk = 0, walk_results_other = 0;

  // work conservation and the result queues, from tb_top
  int flow_class(int flow) const;
  int chunk_bound(int flow) const;
  int queue_deepest[5] = {}, queue_depth = 0, queue_full_meets = 0;
  int queue_total_deepest = 0;

  // stalls of the flow-state pipeline that tb_top makes on request: the
  // jobs each engine held as one began, its deepest queue meanwhile, and
  // the results that came in
  void stall_changed(bool on);
  void stall_engine(int slot, int held, int deepest);
  bool stall_request = false, stalling = false;
  int stalls = 0, stall_held_most[5] = {}, stall_queue_most[5] = {};
  uint64_t stall_results = 0;

  // results the pipeline takes while a link release walk runs, and how
  // stage 5 judges their epoch
  void walk_take(int flow, int link, int walk_link, int walk_flow, bool between_steps);
  void walk_judge(int flow, int link, int walk_link, bool stale, bool running, bool applied);
  void walk_edge(int link, bool start);
  int64_t walk_start_ps[kLinks] = {-1, -1, -1}, walk_end_ps[kLinks] = {-1, -1, -1};
  struct WalkCounts {
    int own_between = 0, own_ahead = 0, other_between = 0;
    int stale_running = 0, stale_idle = 0, current = 0;
  };
  std::vector<WalkCounts> walk_counts;   // one per link loss
  std::function<void(int, int, bool, int)> on_job;   // slot, flow, prep, length
  bool drained() const;
  void final_check();
  bool traffic_on = false;
  int64_t measure_from = 0;
  void report();
};

}  // namespace tb
