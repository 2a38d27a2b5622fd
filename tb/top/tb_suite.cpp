// Test suites and the DPI entry points of the top-level testbench
#include "tb_suite.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <array>
#include <map>
#include <set>

namespace tb {

namespace {

struct Step {
  const char* name;
  std::function<bool()> run;   // true when the step is done
};

}  // namespace

struct Script::Impl {
  World& w;
  std::vector<Step> steps;
  size_t at = 0;
  int64_t step_start = 0;
  int64_t traffic_start = 0;
  bool measuring = false;
  uint32_t link_regs[kLinks][8] = {};
  uint32_t losses_before[kLinks] = {};
  uint32_t status = 0;
  int irq_level = 1;
  int reset_ends[5] = {};
  int rxc_stopped = 0;

  // state of the directed suites
  int busy_answers = 0, pending_answers = 0, installs_left = 0;
  bool hook_fired = false;
  int64_t mark = 0;
  int epoch_moves_before[kLinks] = {};
  uint64_t restarts_before[kLinks] = {}, ups_before[kLinks] = {};
  uint64_t resealed_before = 0;
  int switch_gen = 0;
  std::map<int, int> slot_records, busy_of;
  explicit Impl(World& world) : w(world) {}

  // restart and go-back suites
  int aimed = 0, aimed_full = 0, releases = 0;

  // our restart of link 0 timed from the start of the engine's next frame
  void aim(int64_t lead) {
    w.links[0].on_header = [this, lead](int64_t start, uint32_t, bool restart) {
      Link& l = w.links[0];
      if (restart) return;
      l.on_header = nullptr;
      int64_t next = start + int64_t(8 + 14 + 16 + kStreamPerFrame + 4 + kGap) * 8 * kNs;
      int64_t ours = int64_t(8 + 14 + kMinPayload + 4) * 8 * kNs;
      l.restart_at(next - lead - ours, -1);
      l.on_frame = [this, lead](const EngineFrame& e) {
        Link& m = w.links[0];
        m.on_frame = nullptr;
        if (m.restart_planned()) {
          m.restart_at(-1, -1);
          aim(lead);
          return;
        }
        aimed++;
        if (e.wire_bytes == size_t(8 + 14 + 16 + kStreamPerFrame + 4)) aimed_full++;
      };
    };
  }
  int window_epoch[kLinks] = {-1, -1, -1};   // engine epoch before the restart, -1 when not checking
  uint32_t lead[kLinks] = {}, lead_after[kLinks] = {};
  int frames_after[kLinks] = {};

  // Second update of a flow in a row: PENDING_BUSY is expected while the
  // first switch cannot have been taken, and we open the window after two.
  void second_update(int id, int gen) {
    w.install_update(id, gen, -1, [this, id, gen](int code) {
      Flow& f = w.flows[size_t(id)];
      if (code == 3) {
        busy_answers++;
        if (++busy_of[id] >= 2) f.window_capped = false;
        w.later(10 * kUs, [this, id, gen] { second_update(id, gen); });
      } else if (code == 1) {
        pending_answers++;
        if (f.window_capped)
          w.error("flow %d: second install answered PENDING while the first switch was held "
                  "behind a closed window", id);
        f.switch_request = gen;
        f.budget += 2000;
      } else {
        w.error("flow %d: second install answered %d", id, code);
      }
    });
  }

  void add(const char* name, std::function<bool()> run) { steps.push_back({name, std::move(run)}); }
  void wait(int64_t ps) {
    add("wait", [this, ps] { return w.now - step_start >= ps; });
  }
  void read_check(uint32_t address, uint32_t expect, const char* what) {
    add(what, [this, address, expect, what] {
      w.qspi_read(address, 1, [this, expect, what](const std::vector<uint32_t>& v) {
        if (v[0] != expect) w.error("%s reads %08x, expected %08x", what, v[0], expect);
      });
      return true;
    });
  }
  void read_link_registers() {
    add("link registers", [this] {
      for (int l = 0; l < kLinks; l++)
        w.qspi_read(0x100 + 0x40 * uint32_t(l), 8, [this, l](const std::vector<uint32_t>& v) {
          for (int i = 0; i < 8; i++) link_regs[l][i] = v[size_t(i)];
        });
      return true;
    });
    add("registers read", [this] { return w.qspi.empty(); });
  }

  // FLOW_RECORDS and FLOW_BYTES against the scoreboard, for the links of
  // the mask that had no restart
  void check_flow_counters(int link_mask = 7) {
    add("flow counters", [this, link_mask] {
      for (const Flow& f : w.flows) {
        if (!f.used || !(link_mask >> f.link & 1)) continue;
        int id = f.id;
        w.qspi_read(0x10000 + 0x10 * uint32_t(id), 4, [this, id](const std::vector<uint32_t>& v) {
          const Flow& g = w.flows[size_t(id)];
          if ((v[0] & 3) != 2) w.error("flow %d: FLOW_STATUS %08x, expected running", id, v[0]);
          if (v[1] != uint32_t(g.records))
            w.error("flow %d: FLOW_RECORDS %u, %llu records received", id, v[1],
                    (unsigned long long)g.records);
          if (v[2] != uint32_t(g.returned))
            w.error("flow %d: FLOW_BYTES %u, %llu content bytes received", id, v[2],
                    (unsigned long long)g.returned);
        });
      }
      return true;
    });
    add("flow counters read", [this] { return w.qspi.empty(); });
  }

  // A key update under traffic: the pending key, then its switch.
  std::set<int> updated;
  void key_update(int id) {
    int next = 1 - w.flows[size_t(id)].gen;
    updated.insert(id);
    w.install_update(id, next, 1, [this, id, next](int code) {
      if (code == 1) w.flows[size_t(id)].switch_request = next;
    });
  }

  // three losses of a link, a link release walk each
  void three_losses(int link, int64_t apart) {
    for (int k = 0; k < 3; k++) {
      wait(apart);
      mark_links();
      add("stop RXC", [this, link] {
        w.grace_until = w.now + 40 * kUs;
        w.links[size_t(link)].stop_clock(w.now, 2100 * kNs);
        return true;
      });
      wait_up(link);
      // The next loss must not come while keys of this one are still being
      // installed again, or the model would install into resumed flows.
      wait_resumed(link);
    }
  }

  std::map<int, uint32_t> flow_late;
  bool give_up = false;
  int64_t install_answered = -1, polled = -1;

  // RESUME and LIMIT for a new start of a running flow at new numbers
  void new_start(int id, uint64_t seq, uint32_t position) {
    Flow& f = w.flows[size_t(id)];
    std::vector<uint8_t> m = {0x05, uint8_t(id >> 8), uint8_t(id)};
    for (int i = 7; i >= 0; i--) m.push_back(uint8_t(seq >> (8 * i)));
    for (int i = 3; i >= 0; i--) m.push_back(uint8_t(position >> (8 * i)));
    m.insert(m.end(), {0x03, uint8_t(id >> 8), uint8_t(id), uint8_t(f.limit >> 8),
                       uint8_t(f.limit)});
    w.links[size_t(f.link)].send_message(m);
    f.resume_sent_ps = w.now;
  }

  void mark_links() {
    add("mark links", [this] {
      for (int l = 0; l < kLinks; l++) {
        epoch_moves_before[l] = w.epoch_moves[l];
        restarts_before[l] = w.links[size_t(l)].restarts;
        ups_before[l] = w.links[size_t(l)].ups;
      }
      resealed_before = w.resealed_records;
      return true;
    });
  }

  void wait_up(int link) {
    add("link up again", [this, link] {
      const Link& l = w.links[size_t(link)];
      return l.ups > ups_before[link] && l.up();
    });
  }

  // as wait_up, but a link still down after the limit fails the suite
  void wait_up_within(int link, int64_t limit) {
    add("link up in time", [this, link, limit] {
      const Link& l = w.links[size_t(link)];
      if (l.ups > ups_before[link] && l.up()) return true;
      if (w.now - step_start < limit) return false;
      w.error("link %d: not up %.0f us after its restart, we are %s with epoch %d, the engine "
              "echoes %d", link, double(limit) / kUs, l.in_restart() ? "in restart" : "up",
              l.epoch(), l.last_echo());
      give_up = true;
      return true;
    });
  }

  // with a limit, flows still idle after it fail the suite
  void wait_resumed(int link, int64_t limit = 0) {
    add("flows resumed", [this, link, limit] {
      bool resumed = true;
      for (const Flow& f : w.flows)
        if (f.used && f.link == link && f.state != Flow::State::Running) resumed = false;
      if (resumed) return true;
      if (!limit || w.now - step_start < limit) return false;
      w.error("link %d: flows not running %.0f us after the link came up", link,
              double(limit) / kUs);
      give_up = true;
      return true;
    });
  }

  // every byte of the link's flows sent, acknowledged and back in a record
  bool link_drained(int link) const {
    for (const Flow& f : w.flows)
      if (f.used && f.link == link && !f.bytes.empty()) return false;
    return link_sent(link);
  }

  // Processor restart right after a frame with an event for flow C: two
  // spans of flows A and B fill the first bytes of the frame, so the event
  // starts that many bytes in.
  enum Event { EV_RESUME, EV_WINDOW, EV_LIMIT, EV_SWITCH, EV_SPAN };
  static const char* event_name(int kind) {
    static const char* names[] = {"RESUME", "WINDOW", "LIMIT", "KEY_SWITCH", "SPAN"};
    return names[kind];
  }
  int pending_code = -1;

  // a span of the flow's current content type, booked like one the model made
  std::vector<uint8_t> filler_span(int id, int length) {
    Flow& f = w.flows[size_t(id)];
    std::vector<uint8_t> m = {0x01, uint8_t(id >> 8), uint8_t(id), uint8_t(length >> 8),
                              uint8_t(length), uint8_t(f.ctype)};
    Run r;
    r.value = uint8_t(f.ctype);
    r.start = f.generated;
    r.length = uint64_t(length);
    for (int i = 0; i < length; i++) {
      uint8_t b = uint8_t(w.rng.next() >> 24);
      m.push_back(b);
      f.bytes.push_back(b);
    }
    f.runs.push_back(r);
    f.resend_run = f.runs.size();
    f.generated += uint64_t(length);
    f.last_ctype = f.ctype;
    return m;
  }

  std::vector<uint8_t> event_bytes(int kind, int id) {
    Flow& f = w.flows[size_t(id)];
    std::vector<uint8_t> m;
    auto put = [&m](uint64_t x, int bytes) {
      for (int i = bytes - 1; i >= 0; i--) m.push_back(uint8_t(x >> (8 * i)));
    };
    switch (kind) {
      case EV_WINDOW: {
        uint32_t edge = f.edge + 4096;
        m = {0x02};
        put(uint64_t(id), 2);
        put(edge, 4);
        f.edge = edge;
        break;
      }
      case EV_LIMIT:
        // the LIMIT in force again, since the model cannot tell whether
        // records before the restart were cut under it
        m = {0x03};
        put(uint64_t(id), 2);
        put(uint64_t(f.limit), 2);
        break;
      case EV_SWITCH: {
        int gen = 1 - f.gen;
        m = {0x04};
        put(uint64_t(id), 2);
        m.push_back(uint8_t(gen));
        f.boundaries.push_back({f.generated, f.seen_records, true});
        Run r;
        r.key_switch = true;
        r.value = uint8_t(gen);
        r.start = f.generated;
        f.runs.push_back(r);
        f.resend_run = f.runs.size();
        break;
      }
      case EV_SPAN:
        m = filler_span(id, 20);
        break;
      default:
        m = {0x05};
        put(uint64_t(id), 2);
        put(f.seq, 8);
        put(f.position, 4);
        m.insert(m.end(), {0x03, uint8_t(id >> 8), uint8_t(id), uint8_t(f.limit >> 8),
                           uint8_t(f.limit)});
        m.push_back(0x02);
        put(uint64_t(id), 2);
        put(uint64_t(f.position + w.settings.flow_window), 4);
        break;
    }
    return m;
  }

  // one restart of link 0 behind an event for flow 6 at the given position
  void restart_after_event(int kind, int at) {
    const int a = 0, b = 3, c = 6;
    if (kind == EV_SWITCH) {
      add("pending key", [this, c] {
        const Flow& f = w.flows[size_t(c)];
        if (f.state != Flow::State::Running || f.install_at_switch >= 0) return false;
        for (const Run& r : f.runs)
          if (r.key_switch) return false;
        pending_code = -1;
        w.install_update(c, 1 - w.flows[size_t(c)].gen, 1,
                         [this](int code) { pending_code = code; });
        return true;
      });
      add("pending key installed", [this] { return pending_code >= 0; });
    }
    add("event frame", [this, kind, at, a, b, c] {
      // The parser takes a few hundred nanoseconds a span, so link 0 must
      // have drained, or the event would still wait in the stream buffer
      // when the restart drops it.
      const Link& link = w.links[0];
      if (!link.up() || link.injecting() || !link.all_acked()) return false;
      for (int id : {a, b, c}) {
        const Flow& f = w.flows[size_t(id)];
        if (f.held && kind == EV_RESUME) continue;
        if (f.budget || !f.bytes.empty()) return false;
      }
      for (int id : {a, b})
        if (w.flows[size_t(id)].state != Flow::State::Running) return false;
      Flow& f = w.flows[size_t(c)];
      if (kind == EV_RESUME ? f.state != Flow::State::Ready : f.state != Flow::State::Running)
        return false;
      std::vector<uint8_t> frame = filler_span(a, at / 2 - 6);
      std::vector<uint8_t> second = filler_span(b, at - at / 2 - 6);
      frame.insert(frame.end(), second.begin(), second.end());
      std::vector<uint8_t> event = event_bytes(kind, c);
      frame.insert(frame.end(), event.begin(), event.end());
      f.held = true;
      restarts_before[0] = link.restarts;
      ups_before[0] = link.ups;
      w.grace_until = w.now + 40 * kUs;
      w.links[0].send_then_restart(frame);
      return true;
    });
    wait_up(0);
    auto idle_check = [this, kind, at, c](const char* when) {
      QspiOp op;
      op.kind = QspiKind::Read;
      op.address = 0x10000 + 0x10 * uint32_t(c);
      op.done = [this, kind, at, c, when](const std::vector<uint32_t>& v) {
        if ((v[0] & 3) != 1)
          w.error("flow %d: FLOW_STATUS %08x %s, expected idle (%s %d bytes into the frame "
                  "before the restart)", c, v[0], when, event_name(kind), at);
      };
      w.qspi_urgent(op);
    };
    add("idle after the handshake", [this, idle_check] {
      idle_check("right after the handshake");
      return true;
    });
    wait(10 * kUs);
    add("still idle", [this, idle_check, c] {
      idle_check("10 us after the handshake");
      // the key in force must answer ACTIVE on an idle flow
      w.install_in_force(c);
      return true;
    });
    add("key in force installed", [this, c] {
      return w.flows[size_t(c)].state == Flow::State::Ready || w.errors > 0;
    });
    add("next", [this, kind, at, a, b, c] {
      if (w.errors) {
        std::printf("restart_events: %s %d bytes into its frame fails\n", event_name(kind), at);
        give_up = true;
        return true;
      }
      if (kind != EV_RESUME) w.flows[size_t(c)].held = false;
      for (int id : {a, b, c}) w.flows[size_t(id)].budget += 300;
      return true;
    });
    wait(10 * kUs);
  }

  // FLOW_STATUS of an installed idle flow, read back to back from the end
  // of a core reset
  static constexpr int kRowFlow = 492;
  static constexpr int kRowReads = 20;
  bool rows_armed = false;
  int64_t reset_end_ps = -1;
  std::vector<std::pair<int64_t, uint32_t>> row_reads;

  void read_row(int k) {
    QspiOp op;
    op.kind = QspiKind::Read;
    op.address = 0x10000 + 0x10 * uint32_t(kRowFlow);
    op.done = [this, k](const std::vector<uint32_t>& v) {
      int64_t after = w.now - reset_end_ps;
      row_reads.push_back({after, v[0]});
      if (v[0] != 0)
        w.error("flow %d: FLOW_STATUS reads %08x %.2f us after the core reset ended, expected 0",
                kRowFlow, v[0], double(after) / kUs);
      if (k + 1 == kRowReads) return;
      int64_t next = reset_end_ps + int64_t(k + 1) * 500 * kNs;
      if (next <= w.now)
        read_row(k + 1);
      else
        w.later(next - w.now, [this, k] { read_row(k + 1); });
    };
    w.qspi_urgent(op);
  }

  // Processor restart of several links at once, with four drained flows
  // running on link 2. Once link 2 is up, the first of them gets RESUME
  // alone and a span, and the other three get nothing.
  static constexpr int kStatusFirst = 200;
  int idle_reads = 0, status_reads = 0, update_code = -1, update_gen = 0;
  bool status_pending = false;
  int64_t restart_ps = -1, resume_ps = -1, running_ps = -1;
  int64_t idle_read_ps = -1, first_read_ps = -1;
  uint64_t records_before = 0;

  void status_case(std::vector<int> restarted) {
    std::string name = "restart of links";
    for (size_t k = 0; k < restarted.size(); k++)
      name += std::string(k == 0 ? " " : k + 1 == restarted.size() ? " and " : ", ") +
              std::to_string(restarted[k]);

    add("links drained", [this] {
      for (int l = 0; l < kLinks; l++)
        if (!link_drained(l)) return false;
      return true;
    });
    wait(15 * kUs);

    // an untaken update on flow 202 sets its bit 4
    add("pending key of flow 202", [this] {
      const int id = kStatusFirst + 2;
      pending_code = -1;
      w.install_update(id, 1 - w.flows[size_t(id)].gen, 1,
                       [this](int code) { pending_code = code; });
      return true;
    });
    add("pending key installed", [this] { return pending_code >= 0; });
    add("bit 4 of flow 202", [this, name] {
      const int id = kStatusFirst + 2;
      w.qspi_read(0x10000 + 0x10 * uint32_t(id), 1,
                  [this, name, id](const std::vector<uint32_t>& v) {
                    if (!(v[0] & 0x10))
                      w.error("%s: flow %d reads FLOW_STATUS %08x before the restart, without "
                              "its pending entry, so the case was not reached", name.c_str(),
                              id, v[0]);
                  });
      return true;
    });
    add("bit 4 read", [this] { return w.qspi.empty(); });

    mark_links();
    // Every flow of the restarted links waits, so that no install keeps
    // the register port busy when link 2 comes up.
    add("processor restart", [this, restarted] {
      for (int l : restarted)
        for (Flow& f : w.flows)
          if (f.used && f.link == l) f.held = true;
      records_before = w.flows[kStatusFirst].records;
      idle_reads = status_reads = 0;
      update_code = -1;
      resume_ps = running_ps = idle_read_ps = first_read_ps = -1;
      restart_ps = w.now;
      w.grace_until = w.now + 60 * kUs;

      // Link 2 goes 100 ns after the others. Entries in the same few
      // cycles otherwise fall in either order with the receive clocks'
      // phases, and link 2's release must queue behind the others.
      for (int l : restarted)
        if (l == 2)
          w.links[2].restart_at(w.now + 100 * kNs, -1);
        else
          w.links[size_t(l)].restart_now(w.now, -1);
      return true;
    });
    wait_up_within(2, 200 * kUs);

    // The engine leaves restart on our first ordinary frame and drops its
    // payload, so the RESUME goes in the frame after it.
    add("RESUME alone", [this] {
      Link& link = w.links[2];
      if (link.tx_frames == link.tx_frames_at_up) return false;
      const int id = kStatusFirst;
      Flow& f = w.flows[size_t(id)];
      uint32_t edge = f.position + w.settings.flow_window;
      std::vector<uint8_t> m;
      auto put = [&m](uint64_t x, int bytes) {
        for (int i = bytes - 1; i >= 0; i--) m.push_back(uint8_t(x >> (8 * i)));
      };
      m.push_back(0x05);
      put(uint64_t(id), 2);
      put(f.seq, 8);
      put(f.position, 4);
      m.push_back(0x03);
      put(uint64_t(id), 2);
      put(uint64_t(f.limit), 2);
      m.push_back(0x02);
      put(uint64_t(id), 2);
      put(edge, 4);
      f.state = Flow::State::Running;
      f.held = false;
      f.edge = edge;
      f.seen_position = f.position;
      f.resend_run = 0;
      f.resend_offset = 0;
      if (f.resume_boundary) f.boundaries.push_back({f.returned, f.seen_records});
      std::vector<uint8_t> span = filler_span(id, 109);
      m.insert(m.end(), span.begin(), span.end());
      link.send_message(m);
      f.resume_sent_ps = w.now;
      resume_ps = w.now;
      return true;
    });

    add("FLOW_STATUS of the idle flows", [this, name] {
      if (w.settings.fault == "status_late" && w.now - step_start < 5 * kUs) return false;

      // each urgent read goes to the front, so 201 is queued last
      for (int id = kStatusFirst + 3; id > kStatusFirst; id--) {
        QspiOp op;
        op.kind = QspiKind::Read;
        op.address = 0x10000 + 0x10 * uint32_t(id);
        op.done = [this, name, id](const std::vector<uint32_t>& v) {
          if (++idle_reads == 3) idle_read_ps = w.now;
          double after = double(w.now - w.links[2].up_ps) / kUs;
          std::printf("status_restart: %s, flow %d reads %08x %.2f us after we left restart on "
                      "link 2\n", name.c_str(), id, v[0], after);
          if ((v[0] & 3) != 1 || (v[0] & 0x10) || (v[0] >> 8 & 3) != 2)
            w.error("%s: flow %d reads FLOW_STATUS %08x %.2f us after we left restart on link 2, "
                    "expected idle on link 2 with bit 4 clear, as it has had no RESUME since",
                    name.c_str(), id, v[0], after);
        };
        w.qspi_urgent(op);
      }
      return true;
    });
    add("idle flows read", [this] { return idle_reads == 3; });

    // poll flow 200, then install its update
    add("flow 200 running", [this, name] {
      if (running_ps >= 0) return true;
      if (w.now - resume_ps > 200 * kUs) {
        w.error("%s: flow %d does not read running 200 us after its RESUME", name.c_str(),
                kStatusFirst);
        give_up = true;
        return true;
      }
      if (status_pending) return false;
      status_pending = true;
      QspiOp op;
      op.kind = QspiKind::Read;
      op.address = 0x10000 + 0x10 * uint32_t(kStatusFirst);
      op.done = [this, name](const std::vector<uint32_t>& v) {
        status_pending = false;
        if (++status_reads == 1) first_read_ps = w.now;
        double after = double(w.now - resume_ps) / kUs;
        if ((v[0] & 3) != 2) {
          if ((v[0] & 3) != 1 || (v[0] & 0x10))
            w.error("%s: flow %d reads FLOW_STATUS %08x %.2f us after its RESUME, expected idle "
                    "with bit 4 clear until the RESUME is applied", name.c_str(), kStatusFirst,
                    v[0], after);
          return;
        }
        running_ps = w.now;
        update_gen = 1 - w.flows[kStatusFirst].gen;
        QspiOp& update = w.install(kStatusFirst, update_gen, -1, [this, name](int code) {
          update_code = code;
          if (code != 1)
            w.error("%s: key update of flow %d, installed once it read running, answered %d, "
                    "expected PENDING", name.c_str(), kStatusFirst, code);
        }, true, true);
        update.update = true;
        update.restarts_before = w.links[2].restarts;
      };
      w.qspi_urgent(op);
      return false;
    });
    add("update answered", [this, name] {
      if (update_code < 0) return false;
      std::printf("status_restart: %s, link 2 up %.2f us after our restart, flow %d read running "
                  "%.2f us after its RESUME (%d reads), its key update answered %d\n", name.c_str(),
                  double(w.links[2].up_ps - restart_ps) / kUs, kStatusFirst,
                  double(running_ps - resume_ps) / kUs, status_reads, update_code);
      return true;
    });

    add("109-byte span back", [this, name] {
      const Flow& f = w.flows[kStatusFirst];
      if (f.bytes.empty() && f.records > records_before) return true;
      if (w.now - resume_ps < 300 * kUs) return false;
      w.error("%s: the 109-byte span of flow %d has not come back 300 us after its RESUME",
              name.c_str(), kStatusFirst);
      give_up = true;
      return true;
    });

    // The reads tell something only while the rows of link 2 still show
    // the state of before the restart, and the RESUME waits for the release.
    add("case reached", [this, name] {
      int64_t start = w.walk_start_ps[2], end = w.walk_end_ps[2], up = w.links[2].up_ps;
      std::printf("status_restart: %s, release walk of link 2 from %.2f to %.2f us after we left "
                  "restart\n", name.c_str(), double(start - up) / kUs, double(end - up) / kUs);
      if (start < restart_ps || end < start)
        w.error("%s: no release walk of link 2 was seen after the restart", name.c_str());
      else if (start < idle_read_ps || end < first_read_ps)
        w.error("%s: the release walk of link 2 ran from %.2f to %.2f us after we left restart, "
                "ahead of the reads of flows 201 to 203 (done at %.2f us) or the first read of "
                "flow %d (%.2f us), so the case was not reached", name.c_str(),
                double(start - up) / kUs, double(end - up) / kUs,
                double(idle_read_ps - up) / kUs, kStatusFirst, double(first_read_ps - up) / kUs);
      return true;
    });

    // After an ACTIVE answer the engine seals under the update, and the
    // model follows it so that the next case is judged on its own.
    add("more under the key in force", [this] {
      Flow& f = w.flows[kStatusFirst];
      if (update_code == 0) {
        f.gen = update_gen;
        f.active = f.keys[update_gen];
        f.active_valid = true;
      } else {
        f.budget = 1500;
      }
      return true;
    });
    add("bytes sent", [this] { return w.flows[kStatusFirst].budget == 0; });
    add("switch to the update", [this] {
      Flow& f = w.flows[kStatusFirst];
      if (update_code == 1) {
        f.switch_request = update_gen;
        f.budget = 1500;
      }
      return true;
    });

    add("resume the other flows", [this] {
      for (Flow& f : w.flows)
        if (f.held) {
          f.held = false;
          w.install_in_force(f.id);
        }
      return true;
    });
    for (int l : restarted) wait_resumed(l, 300 * kUs);
    add("more traffic", [this] {
      for (Flow& f : w.flows)
        if (f.used) f.budget += 2000;
      return true;
    });
  }

  // io_clk resets under load
  int64_t pause_until = -1;
  uint64_t chunks_at_up[kLinks] = {};
  bool seen_up[kLinks] = {};

  // every used flow of the link has all its bytes sent and acknowledged
  bool link_sent(int link) const {
    for (const Flow& f : w.flows)
      if (f.used && f.link == link && (f.budget || f.switch_request >= 0)) return false;
    return w.links[size_t(link)].all_acked();
  }
};

Script::Script(World& world) : impl_(new Impl(world)) {}
Script::~Script() { delete impl_; }
bool Script::measuring() const { return impl_->measuring; }
void Script::irq(int level) { impl_->irq_level = level; }

void Script::reset_ended(int domain) {
  Impl& s = *impl_;
  World& w = s.w;
  if (domain == 0) w.qspi_ready = true;
  s.reset_ends[domain]++;
  if (!s.measuring) return;
  // an access in the first cycle after the reset
  if (domain == 0 || domain == 1) {
    QspiOp op;
    op.kind = QspiKind::Read;
    op.address = 0;
    op.count = 1;
    op.done = [&w](const std::vector<uint32_t>& v) {
      if (v[0] != 0x544C5352u) w.error("ID read right after a reset returns %08x", v[0]);
    };
    w.qspi_urgent(op);
  }
  if (domain >= 2) w.links[size_t(domain - 2)].start_frame_now();
  // goes ahead of the ID read
  if (domain == 0 && s.rows_armed) {
    s.rows_armed = false;
    s.reset_end_ps = w.now;
    s.read_row(0);
  }
}

Settings Script::settings_for(const std::string& suite, int sku, int flow_count, uint64_t seed) {
  Settings s;
  s.suite = suite;
  s.sku = sku;
  s.flow_count = flow_count;
  s.seed = seed;
  s.flows = 6;
  s.bytes_per_flow = 6000;
  if (suite == "flows512") {
    s.flows = flow_count;
    s.bytes_per_flow = 300;
    s.span_min = 1;
    s.span_max = 200;
    s.ctype_change = 0.05;
    s.time_limit_ps = 4000 * kUs;
  } else if (suite == "short") {
    s.flows = 9;
    s.bytes_per_flow = 3000;
    s.span_min = 1;
    s.span_max = 24;
    s.limit = 64;
    s.ctype_change = 0.04;
  } else if (suite == "stalls") {
    s.flows = 9;
    s.bytes_per_flow = 8000;
    s.flow_window = 700;
    s.our_window = 2000;
    s.reaction_ps = 20 * kUs;
    s.ack_delay_ps = 4 * kUs;
  } else if (suite == "errors") {
    s.flows = 9;
    s.bytes_per_flow = 8000;
    s.tx_drop = s.tx_bad_fcs = s.rx_drop = s.rx_bad_fcs = 0.02;
  } else if (suite == "drift") {
    s.flows = 9;
    s.bytes_per_flow = 12000;
    s.ppm_sweep = 20;
  } else if (suite.rfind("reset_", 0) == 0 || suite == "rxc") {
    s.flows = 9;
    s.bytes_per_flow = 12000;
  } else if (suite == "keyswitch") {
    s.flows = 6;
    s.bytes_per_flow = 12000;
  } else if (suite == "keyupdate_closed") {
    s.flows = 101;
    s.bytes_per_flow = 1500;
    s.span_max = 300;
  } else if (suite == "keyupdate_twice") {
    s.flows = 6;
    s.bytes_per_flow = 3000;
    s.flow_window = 4000;
  } else if (suite == "partials") {
    // more 4,095-byte partials than engines of one class, all due at once
    s.flows = sku ? 3 : 6;
    s.suites_mask = sku ? 4 : 2;
    s.bytes_per_flow = 4095;
    s.span_min = s.span_max = 4095;
    s.ctype_change = 0;
    // The partials must stay whole, and a due cut on a link short of unsent
    // bytes is at most 1,024 bytes, so they become due by T_FLUSH instead.
    s.cut_low = 0;
  } else if (suite == "window_hang") {
    s.flows = 9;
    s.bytes_per_flow = 6000;
    s.ctype_change = 0;
  } else if (suite == "stale_job" || suite == "install_tag") {
    s.flows = suite == "stale_job" ? 3 : 6;
    s.suites_mask = 2;
    s.bytes_per_flow = suite == "stale_job" ? 12288 : 40960;
    s.span_min = s.span_max = 4096;
    s.ctype_change = 0;
    // A due cut on a link short of unsent bytes is at most 1,024 bytes, so
    // CUT_LOW goes to zero for the 4,096-byte job that the loss must catch.
    if (suite == "stale_job") s.cut_low = 0;
  } else if (suite == "result_queue" || suite == "dispatch_epoch") {
    // Records of one byte finish in dispatch order on SKU A and never meet,
    // so the result suite mixes lengths.
    s.flows = 30;
    s.bytes_per_flow = suite == "result_queue" ? 600 : 1500;
    s.span_min = 1;
    s.span_max = suite == "result_queue" ? 40 : 4;
    s.ctype_change = 0.5;
  } else if (suite == "span_pairs") {
    s.flows = 3;
    s.bytes_per_flow = 2000;
    s.span_min = s.span_max = 1;
    s.flow_window = 256;
    s.ctype_change = 0;
  } else if (suite == "switch_late") {
    s.flows = 3;
    s.bytes_per_flow = 200;
    s.span_min = s.span_max = 1;
    s.ctype_change = 1.0;
  } else if (suite == "limit_resend") {
    s.flows = 3;
    s.bytes_per_flow = 4000;
    s.span_max = 200;
  } else if (suite == "loss_keyswitch" || suite == "oneway" || suite == "restart_leave" ||
             suite == "update_lands_idle" || suite == "peer_epoch") {
    s.flows = 9;
    s.bytes_per_flow = 12000;
  } else if (suite == "release_walk") {
    // Many short records of every length on all links, so that results
    // keep arriving while the walk runs. With 240 flows the walk reaches
    // the last rows of link 1 some 500 cycles in, so results of that link
    // meet rows that still show the old epoch.
    s.flows = 240;
    s.bytes_per_flow = 2000;
    s.span_min = 1;
    s.span_max = 40;
    s.ctype_change = 0.5;
    // T_FLUSH of 600 cycles (3.8 us) keeps due records of every link in
    // the engines. With the default, link 1 could hold only sealed bytes
    // above CUT_LOW at a loss, so no record of it was in an engine.
    s.t_flush = 600;
  } else if (suite == "result_full") {
    // Full records of 63 bytes keep several jobs in every engine. SKU B
    // seals only ChaCha20-Poly1305, whose slots hold the most jobs.
    s.flows = 60;
    s.bytes_per_flow = 3000;
    s.span_min = 1;
    s.span_max = 200;
    s.ctype_change = 0;
    s.limit = 64;
    s.suites_mask = sku ? 4 : 1;
    s.stall_cycles = 3000;
  } else if (suite == "resume_running") {
    s.flows = 9;
    s.bytes_per_flow = 12000;
    s.suites_mask = 2;
    s.span_min = 512;
    s.span_max = 4096;
    s.ctype_change = 0;
  } else if (suite == "restart_fields" || suite == "goback_ack") {
    // full frames back to back on every link until the suite stops the spans
    s.flows = 9;
    s.bytes_per_flow = 1ull << 40;
    s.span_min = 1024;
    s.span_max = 4096;
    s.ctype_change = 0;
  } else if (suite == "restart_window") {
    // 4,096-byte spans on link 0 and 64-byte spans on link 1, two flows each
    s.flows = 6;
    s.bytes_per_flow = 16384;
    s.ctype_change = 0;
    s.link_span[0] = 4096;
    s.link_span[1] = 64;
  } else if (suite == "restart_events") {
    s.flows = 9;
    s.bytes_per_flow = 3000;
    s.span_min = 1;
    s.span_max = 40;
    s.ctype_change = 0;
    s.time_limit_ps = 8000 * kUs;
    // The sweep restarts link 0 more than a hundred times, so our epochs
    // stay below 16 and the suite does not test the width of the epoch too.
    s.epoch_wrap = 16;
  } else if (suite == "status_restart") {
    // flows 0 and 1 here, and flows 200 to 203 on link 2 from the install step
    s.flows = 2;
    s.bytes_per_flow = 3000;
    s.span_max = 200;
    s.ctype_change = 0;
    s.ack_interval_cycles = 160;
  } else if (suite == "io_reset_repeat") {
    s.flows = 15;
    s.bytes_per_flow = 1ull << 40;
    s.span_min = 256;
    s.span_max = 4096;
    s.ctype_change = 0;
    s.time_limit_ps = 8000 * kUs;
  } else if (suite == "core_reset_rows") {
    s.flows = 3;
    s.bytes_per_flow = 3000;
    s.span_max = 200;
  } else if (suite == "sram_parity") {
    s.flows = 1;
    s.bytes_per_flow = 0;
    s.span_min = s.span_max = 100;
    s.sram_random_parity = true;
  } else if (suite == "dr15") {
    // flows 0, 3, 6 and 9 stage 16,384 bytes each on link 0, flow 12 sends
    // one byte once their windows open
    s.flows = 13;
    s.bytes_per_flow = 0;
    s.span_min = 1024;
    s.span_max = 4096;
    s.ctype_change = 0;
  } else if (suite.rfind("rate", 0) == 0) {
    // rate_MIX_RECORDS: MIX is aes128, aes256, chacha or mixed, RECORDS is
    // 1 (one byte each), 64 (LIMIT 64) or full
    s.flows = flow_count;
    s.bytes_per_flow = 1ull << 40;
    s.time_limit_ps = 20000 * kUs;
    if (suite == "rate_light") {
      // one line-rate flow per link beside 509 light ones, slow processor
      s.heavy_flows = kLinks;
      s.light_chance = 0.02;
      s.span_min = 1;
      s.span_max = 16;
      s.reaction_ps = 20 * kUs;
    }
    if (suite.find("_aes128") != std::string::npos) s.suites_mask = 1;
    if (suite.find("_aes256") != std::string::npos) s.suites_mask = 2;
    if (suite.find("_chacha") != std::string::npos) s.suites_mask = 4;
    if (suite.size() > 2 && suite.compare(suite.size() - 2, 2, "_1") == 0) {
      s.span_min = s.span_max = 1;
      s.ctype_change = 1.0;
    } else if (suite.find("_64") != std::string::npos) {
      s.limit = 64;
      s.ctype_change = 0;
    } else {
      s.ctype_change = 0;
    }
    if (suite == "rate_random") {
      s.big_spans = true;
      s.ctype_change = 0.2;
    }
    if (suite == "rate_fairness") {
      // one heavy flow per link, the others light
      s.heavy_flows = kLinks;
      s.light_chance = 0.1;
      s.span_min = 1;
      s.span_max = 16;
    }
    if (suite == "rate_chacha_1_spread") {
      // 64 flows a link, 1-byte spans to random flows, four content types
      s.flows = kLinks * 64;
      s.link_block = 64;
      s.random_flow = true;
      s.span_min = s.span_max = 1;
      s.ctype_spread = 4;
      Rng clocks(seed * 7 + 3);
      for (double& ppm : s.ppm) ppm = clocks.range(-100, 100);
    }
  }
  s.time_limit_ps = std::max<int64_t>(s.time_limit_ps, 3000 * kUs);
  return s;
}

void Script::build() {
  Impl& s = *impl_;
  World& w = s.w;
  const Settings& cfg = w.settings;
  const std::string& suite = cfg.suite;

  s.add("out of reset", [&w] { return w.qspi_ready; });
  uint32_t engine_class = uint32_t(cfg.flow_count) << 16 | (cfg.sku ? 0x140u : 0u);
  s.read_check(0x000, 0x544C5352u, "ID");
  s.read_check(0x004, 0x00010000u, "VERSION");
  s.read_check(0x008, uint32_t(cfg.sku), "SKU");
  s.read_check(0x00C, engine_class, "ENGINE_CLASS");

  if (cfg.sku == 0 && suite == "smoke") {
    s.add("ChaCha20-Poly1305 refused on SKU A", [&w] {
      int flow = w.settings.flow_count - 1;
      QspiOp op;
      op.kind = QspiKind::Install;
      op.flow = flow;
      op.link = flow % kLinks;
      op.expect = 2;
      op.key = w.make_key(flow, 99, tlsr::Suite::Chacha20Poly1305);
      w.qspi.push_back(op);
      return true;
    });
  }

  if (cfg.t_flush) {
    s.add("T_FLUSH", [&w] {
      w.qspi_write(0x18, {uint32_t(w.settings.t_flush)});
      return true;
    });
  }

  if (cfg.cut_low >= 0) {
    s.add("CUT_LOW", [&w] {
      w.qspi_write(0x20, {uint32_t(w.settings.cut_low)});
      return true;
    });
  }

  if (cfg.ack_interval_cycles) {
    s.add("ACK_INTERVAL", [&w] {
      w.qspi_write(0x24, {uint32_t(w.settings.ack_interval_cycles)});
      return true;
    });
  }

  if (cfg.retx_cycles) {
    s.add("RETX_TIMEOUT", [&w] {
      w.qspi_write(0x28, {uint32_t(w.settings.retx_cycles)});
      return true;
    });
  }

  // keys and resume for every flow in use
  s.add("install", [&w, suite] {
    for (int i = 0; i < w.settings.flows; i++) w.use_flow(i);
    if (suite == "status_restart")
      for (int id = Impl::kStatusFirst; id < Impl::kStatusFirst + 4; id++) {
        w.flows[size_t(id)].link = 2;
        w.use_flow(id);
      }

    // closed windows, set before RESUME
    for (Flow& f : w.flows) {
      bool closed = (suite == "keyupdate_closed" && f.id >= 1 && f.id <= 100) ||
                    suite == "partials" || suite == "result_full" ||
                    (suite == "window_hang" && f.id == 0);
      if (f.used && closed) {
        f.window_capped = true;
        f.window_cap = f.position;
      }
      // The engine counts no boundary at the first span after RESUME, so
      // these flows may stage a whole ring.
      if (suite == "dr15" && f.link == 0 && f.id < 12) {
        f.window_capped = true;
        f.window_cap = f.position;
        f.resume_boundary = false;
      }
      if (suite == "rate_random" && f.used) f.limit = w.rng.range(64, 16385);
      // ring room counted as the interface asks, first span after RESUME free
      if (suite == "rate_chacha_1_spread") f.resume_boundary = false;
      if (suite == "restart_events" && f.id == 6) f.held = true;
    }

    for (int l = 0; l < kLinks; l++) {
      w.on_link_restart(l);
      if (w.links[size_t(l)].up()) w.on_link_up(l);
    }
    return true;
  });
  // flow 6 of restart_events is installed but stays idle
  if (suite == "restart_events")
    s.add("flow 6 installed", [&w] {
      if (!w.links[0].up()) return false;
      w.install_in_force(6);
      return true;
    });
  s.add("flows running", [&w] {
    for (const Flow& f : w.flows)
      if (f.used && f.state != Flow::State::Running && !(f.held && f.state == Flow::State::Ready))
        return false;
    return true;
  });
  // tb_top cuts seven preps of these installs and of the installs after
  // each restart, one io_clk reset each, and a record job once the traffic
  // runs
  if (suite == "reset_io_prep") s.add("preps cut", [&w] { return w.io_resets_placed == 7; });
  s.add("losses before", [&s, &w] {
    for (int l = 0; l < kLinks; l++)
      w.qspi_read(0x11C + 0x40 * uint32_t(l), 1,
                  [&s, l](const std::vector<uint32_t>& v) { s.losses_before[l] = v[0]; });
    return true;
  });
  s.add("traffic", [&s, &w] {
    for (Flow& f : w.flows)
      if (f.used) f.budget = w.settings.bytes_per_flow;
    if (w.settings.suite == "result_full") w.flows[0].budget = 0;
    s.traffic_start = w.now;
    s.measuring = true;
    int64_t warm = w.settings.suite.rfind("rate", 0) == 0 ? 100 * kUs : 20 * kUs;
    for (Link& l : w.links) l.measure_from = w.now + warm;
    return true;
  });

  if (suite.rfind("reset_", 0) == 0 && suite != "reset_io_prep") {
    std::string domain = suite.substr(6);
    int bit = domain == "core" ? 0 : domain == "io" ? 1 : 4 + (domain.back() - '0');
    int index = bit < 2 ? bit : 2 + (bit - 4);
    s.wait(30 * kUs);
    s.add("reset", [&s, &w, bit] {
      s.reset_ends[bit < 2 ? bit : bit - 2] = 0;
      w.grace_until = w.now + 30 * kUs;
      w.qspi_write(0x2C, {1u << bit});
      return true;
    });
    s.add("reset over", [&s, index] { return s.reset_ends[index] > 0; });
    s.wait(10 * kUs);
    s.add("status", [&s, &w, bit] {
      w.qspi_read(0x10, 1, [&s, &w, bit](const std::vector<uint32_t>& v) {
        s.status = v[0];
        uint32_t want = bit == 0 ? 1u : bit == 1 ? 2u : 1u << bit;
        if (!(v[0] & want)) w.error("STATUS %08x lacks bit %08x after the reset", v[0], want);
        if (bit < 2 && s.irq_level != 0) w.error("IRQ_N not asserted after the reset");
        w.qspi_write(0x10, {v[0]});
      });
      return true;
    });
    s.add("status cleared", [&w] { return w.qspi.empty(); });
    s.wait(2 * kUs);
    s.add("irq released", [&s, &w] {
      if (s.irq_level == 0) w.error("IRQ_N still asserted after STATUS was cleared");
      return true;
    });
  }

  if (suite == "rxc") {
    // 1.9 us must not count as a loss, 2.1 us and 50 us must
    s.wait(20 * kUs);
    s.add("stop RXC 0", [&w] { w.links[0].stop_clock(w.now, 1900 * kNs); return true; });
    s.wait(40 * kUs);
    s.add("stop RXC 1", [&w] {
      w.grace_until = w.now + 20 * kUs;
      w.links[1].stop_clock(w.now, 2100 * kNs);
      return true;
    });
    s.wait(40 * kUs);
    s.add("switch before loss", [&w] {
      for (Flow& f : w.flows)
        if (f.used && f.link == 2) {
          w.install_update(f.id, 1 - f.gen, 1);
          f.switch_request = 1 - f.gen;
          f.budget += 6000;
        }
      return true;
    });
    s.add("installs landed", [&w] { return w.qspi.empty(); });
    s.wait(3 * kUs);
    s.add("stop RXC 2", [&w] {
      w.grace_until = w.now + 70 * kUs;
      w.links[2].stop_clock(w.now, 50 * kUs);
      return true;
    });
  }

  if (suite == "keyswitch") {
    s.wait(20 * kUs);
    // flow 0: the switch goes out before its install
    s.add("switch before install", [&w] {
      w.flows[0].switch_request = 1;
      w.flows[0].budget += 3000;
      return true;
    });
    s.wait(5 * kUs);
    s.add("late install", [&w] {
      w.install_update(0, 1, 1);
      return true;
    });
    // flow 1: a second install while the first is pending is refused
    s.add("pending install", [&w] {
      w.install_update(1, 1, 1);
      w.install_update(1, 1, 3);
      w.qspi_read(0x10000 + 0x10 * 1, 1, [&w](const std::vector<uint32_t>& v) {
        if (!(v[0] & 0x10)) w.error("FLOW_STATUS %08x of flow 1 does not show its pending entry", v[0]);
      });
      return true;
    });
    s.add("pending done", [&w] { return w.qspi.empty(); });
    s.add("switch flow 1", [&w] {
      w.flows[1].switch_request = 1;
      w.flows[1].budget += 3000;
      return true;
    });
    // flow 2: two updates in a row
    s.add("first update", [&w] {
      w.install_update(2, 1, 1);
      w.flows[2].switch_request = 1;
      w.flows[2].budget += 3000;
      return true;
    });
    s.add("first update passed", [&w] {
      const Flow& f = w.flows[2];
      bool marker = false;
      for (const Run& r : f.runs) marker |= r.key_switch;
      return f.gen == 1 && !marker && f.switch_request < 0;
    });
    s.add("second update", [&w] {
      w.install_update(2, 0, 1);
      w.flows[2].switch_request = 0;
      w.flows[2].budget += 3000;
      return true;
    });
  }

  if (suite == "keyupdate_closed") {
    // closed-window updates beside an open flow
    s.wait(30 * kUs);
    s.add("closed updates", [&w] {
      Flow& open = w.flows[0];
      int first = 1 - open.gen;
      w.install_update(0, first, 1, [&w, first](int) {
        w.flows[0].switch_request = first;
        w.flows[0].budget += 3000;
      });
      for (int id = 1; id <= 100; id++) {
        Flow& f = w.flows[size_t(id)];
        w.install_update(id, 1 - f.gen, 1);
        f.switch_request = 1 - f.gen;
        f.budget += 500;
      }
      return true;
    });
    s.add("flow 0 first switch", [&w] {
      const Flow& f = w.flows[0];
      for (const Run& r : f.runs)
        if (r.key_switch) return false;
      return f.records > 0 && f.switch_request < 0 && f.gen == 1;
    });
    s.add("flow 0 second update", [&w] {
      w.install_update(0, 0, 1, [&w](int) {
        w.flows[0].switch_request = 0;
        w.flows[0].budget += 3000;
      }, true, true);
      return true;
    });
    s.add("flow 0 drained", [&w] {
      const Flow& f = w.flows[0];
      return f.gen == 0 && f.switch_request < 0 && f.budget == 0 && f.bytes.empty() &&
             f.runs.empty();
    });
    s.add("flow 0 flush bound", [&w] {
      const Flow& f = w.flows[0];
      std::printf("keyupdate_closed: flow 0 worst byte wait %.1f us to sealing\n",
                  double(f.worst_seal_ps) / kUs);
      if (f.worst_seal_ps > 100 * kUs)
        w.error("flow 0 waited %.1f us to be sealed beside 100 closed-window updates",
                double(f.worst_seal_ps) / kUs);
      if (w.seal_times_seen == 0) w.error("no seal time was seen");
      return true;
    });
    s.add("closed installs done", [&w] { return w.qspi.empty(); });
    s.add("open windows", [&w] {
      for (Flow& f : w.flows) f.window_capped = false;
      return true;
    });
  }

  if (suite == "keyupdate_twice") {
    // Flows 1 and 5 update twice in a row. The first switch sits behind
    // bytes past the window, so the second install must be refused until
    // the window opens and the switch is taken.
    s.wait(20 * kUs);
    s.add("cap windows", [&w] {
      for (int id : {1, 5}) {
        Flow& f = w.flows[size_t(id)];
        f.window_capped = true;
        f.window_cap = f.edge;
        f.budget += 6000;
      }
      return true;
    });
    s.add("bytes sent", [&w] { return w.flows[1].budget == 0 && w.flows[5].budget == 0; });
    s.add("first updates", [&s, &w] {
      for (int id : {1, 5}) {
        int first = 1 - w.flows[size_t(id)].gen;
        w.install_update(id, first, 1, [&s, &w, id, first](int) {
          w.flows[size_t(id)].switch_request = first;
          w.flows[size_t(id)].budget += 2000;
          s.installs_left++;
        });
      }
      return true;
    });
    s.add("first switches sent", [&s, &w] {
      return s.installs_left == 2 && w.flows[1].switch_request < 0 &&
             w.flows[5].switch_request < 0;
    });
    s.add("second updates", [&s, &w] {
      for (int id : {1, 5}) s.second_update(id, w.flows[size_t(id)].gen);
      return true;
    });
    s.add("second accepted", [&s] { return s.pending_answers == 2; });
    s.add("second switches passed", [&w] {
      for (int id : {1, 5}) {
        const Flow& f = w.flows[size_t(id)];
        if (f.switch_request >= 0) return false;
        for (const Run& r : f.runs)
          if (r.key_switch) return false;
      }
      return true;
    });
  }

  if (suite == "loss_keyswitch") {
    // Records on both sides of a key switch are in the egress ring of link
    // 0 when it is lost. We drop the engine's frames first, so that they
    // cannot reach us before the loss.
    s.wait(30 * kUs);
    s.mark_links();
    s.add("pending keys", [&s, &w] {
      for (Flow& f : w.flows)
        if (f.used && f.link == 0) {
          int id = f.id, next = 1 - f.gen;
          w.install_update(id, next, 1, [&s, &w, id, next](int) {
            w.flows[size_t(id)].switch_request = next;
            w.flows[size_t(id)].budget += 6000;
            s.installs_left++;
          });
        }
      return true;
    });
    s.add("switches sent", [&s, &w] {
      if (s.installs_left < 3) return false;
      for (const Flow& f : w.flows)
        if (f.used && f.link == 0 && f.switch_request >= 0) return false;
      return true;
    });
    s.wait(8 * kUs);
    s.add("drop engine frames", [&w] {
      w.grace_until = w.now + 90 * kUs;
      w.links[0].block_receive(w.now, 60 * kUs);
      return true;
    });
    s.wait(10 * kUs);
    s.add("stop RXC 0", [&w] {
      w.links[0].stop_clock(w.now, 50 * kUs);
      return true;
    });
    s.wait_up(0);
    s.add("pending entries dropped", [&w] {
      for (const Flow& f : w.flows)
        if (f.used && f.link == 0) {
          int id = f.id;
          QspiOp op;
          op.kind = QspiKind::Read;
          op.address = 0x10000 + 0x10 * uint32_t(id);
          op.done = [&w, id](const std::vector<uint32_t>& v) {
            if (v[0] & 0x10)
              w.error("flow %d: FLOW_STATUS %08x shows a pending entry kept across the loss", id,
                      v[0]);
          };
          w.qspi_urgent(op);
        }
      return true;
    });
  }

  if (suite == "partials") {
    s.add("spans staged", [&s] {
      for (int l = 0; l < kLinks; l++)
        if (!s.link_sent(l)) return false;
      return true;
    });
    s.wait(10 * kUs);
    s.add("open windows", [&s, &w] {
      // The bytes are due from the window update, so their wait starts now.
      for (Flow& f : w.flows) {
        f.window_capped = false;
        for (Run& r : f.runs) r.arrived_ps = w.now;
      }
      w.on_job = [&s](int slot, int, bool prep, int length) {
        if (!prep && length == 4095) s.slot_records[slot]++;
      };
      return true;
    });
    s.add("partials sealed", [&w] {
      for (const Flow& f : w.flows)
        if (f.used && !f.bytes.empty()) return false;
      return true;
    });
    s.add("partials checked", [&s, &w] {
      int most = 0;
      std::printf("partials: records per slot");
      for (auto& [slot, count] : s.slot_records) {
        std::printf(" %d:%d", slot, count);
        most = std::max(most, count);
      }
      std::printf(", worst byte wait %.1f us to sealing from the window update\n",
                  double(w.worst_seal_wait_ps) / kUs);
      if (most < 2) w.error("no engine was given two of the 4,095-byte partials");
      if (w.seal_times_seen == 0) w.error("no seal time was seen");
      if (w.worst_seal_wait_ps > kFlushBound)
        w.error("a partial byte waited %.1f us to be sealed, over 100 us",
                double(w.worst_seal_wait_ps) / kUs);
      return true;
    });
  }

  if (suite == "window_hang") {
    // staged bytes that cannot be sealed, beside a switch waiting for its key
    s.add("flow 0 budget", [&w] {
      w.flows[0].budget = 13100;
      return true;
    });
    s.add("flow 0 staged", [&w] { return w.flows[0].budget == 0 && w.links[0].all_acked(); });
    s.add("window of 4,128", [&s, &w] {
      Flow& f = w.flows[0];
      f.window_cap = f.position + 4128;
      Flow& g = w.flows[3];
      g.switch_request = 1 - g.gen;
      s.switch_gen = g.switch_request;
      g.budget += 9000;
      w.flows[6].budget += 20000;
      s.mark = w.now;
      return true;
    });
    s.add("first record", [&w] { return w.flows[0].records >= 1; });
    s.wait(30 * kUs);
    s.add("second window", [&w] {
      w.flows[0].window_capped = false;
      return true;
    });
    s.add("late install", [&s, &w] {
      if (w.now - s.mark < 300 * kUs) return false;
      w.install_update(3, s.switch_gen, 1);
      return true;
    });
  }

  if (suite == "oneway") {
    // one direction lost, then a late restart copy
    s.wait(30 * kUs);
    s.mark_links();
    s.add("lose our receive side", [&w] {
      w.links[1].lose_receive(w.now, 50 * kUs);
      return true;
    });
    s.wait_up(1);
    s.wait(30 * kUs);
    s.add("late restart copy", [&w] {
      w.links[1].send_restart_copy();
      return true;
    });
    s.wait(60 * kUs);
    s.add("copy ignored", [&s, &w] {
      int moves = w.epoch_moves[1] - s.epoch_moves_before[1];
      if (moves != 1)
        w.error("link 1: engine epoch moved %d times, expected once for the one restart", moves);
      return true;
    });
  }

  if (suite == "restart_leave") {
    // We restart, the engine follows, and its receive clock stops before
    // any of its frames reach us, so it restarts twice while we restart once.
    s.wait(30 * kUs);
    s.mark_links();
    s.add("we restart", [&w] {
      w.grace_until = w.now + 120 * kUs;
      w.links[2].lose_receive(w.now, 80 * kUs);
      return true;
    });
    s.wait(16 * kUs);
    s.add("stop RXC 2", [&w] {
      w.links[2].stop_clock(w.now, 50 * kUs);
      return true;
    });
    s.wait_up(2);
    s.add("engine restarted twice", [&s, &w] {
      int moves = w.epoch_moves[2] - s.epoch_moves_before[2];
      if (moves != 2)
        w.error("link 2: engine epoch moved %d times, so the case was not reached", moves);
      return true;
    });
  }

  if (suite == "stale_job") {
    s.add("arm", [&s, &w] {
      w.on_job = [&s, &w](int slot, int flow, bool prep, int length) {
        if (s.hook_fired || flow != 0 || prep || length != 4096) return;
        s.hook_fired = true;
        w.note("record job of flow 0 in slot %d, RXC 0 stops", slot);
        w.grace_until = w.now + 40 * kUs;
        w.links[0].stop_clock(w.now + 500 * kNs, 2100 * kNs);
      };
      return true;
    });
    s.mark_links();
    s.add("job in flight at the loss", [&s] { return s.hook_fired; });
    s.wait_up(0);
  }

  if (suite == "update_lands_idle") {
    s.wait(30 * kUs);
    s.mark_links();
    s.add("flow 0 running", [&w] {
      w.qspi_read(0x10000, 1, [&w](const std::vector<uint32_t>& v) {
        if ((v[0] & 3) != 2) w.error("FLOW_STATUS of flow 0 reads %08x, expected running", v[0]);
      });
      return true;
    });
    s.add("status read", [&w] { return w.qspi.empty(); });
    s.add("stop RXC 0", [&w] {
      w.grace_until = w.now + 70 * kUs;
      w.links[0].stop_clock(w.now, 50 * kUs);
      return true;
    });
    s.wait(5 * kUs);
    s.add("update install", [&s, &w] {
      // FLOW_STATUS read running before the loss, so this is an update,
      // and the idle flow must answer ACTIVE
      w.install(0, 1 - w.flows[0].gen, 0, nullptr, true);
      w.qspi.back().update = true;
      w.qspi.back().restarts_before = s.restarts_before[0];
      w.qspi_read(0x10, 1, [&w](const std::vector<uint32_t>& v) {
        if (!(v[0] & 0x200)) w.error("STATUS %08x lacks the install-done bit 9", v[0]);
      });
      return true;
    });
    s.wait_up(0);
    s.add("flow 0 resumed", [&w] { return w.flows[0].state == Flow::State::Running; });
    s.add("update again", [&w] {
      int next = 1 - w.flows[0].gen;
      w.install_update(0, next, 1, [&w, next](int) {
        w.flows[0].switch_request = next;
        w.flows[0].budget += 3000;
      }, false);
      return true;
    });
    s.add("switch passed", [&w] {
      const Flow& f = w.flows[0];
      for (const Run& r : f.runs)
        if (r.key_switch) return false;
      return f.switch_request < 0 && f.budget == 0 && f.gen == 1;
    });
  }

  if (suite == "install_tag") {
    // installs while preparations wait behind long records
    s.wait(40 * kUs);
    s.mark_links();
    s.add("stop RXC 0", [&w] {
      w.grace_until = w.now + 40 * kUs;
      w.links[0].stop_clock(w.now, 20 * kUs);
      return true;
    });
    s.add("flow 0 idle", [&w] { return w.links[0].in_restart(); });
    s.add("installs", [&w] {
      for (int i = 0; i < 17; i++) w.install(0, i % 2, 0, nullptr, true);
      return true;
    });
    s.add("installs done", [&w] { return w.qspi.empty(); });
    s.add("preparations seen", [&w] {
      std::printf("install_tag: %llu key preparations of flow 0\n",
                  (unsigned long long)w.flows[0].preps);
      if (w.flows[0].preps < 17) w.error("only %llu key preparations of flow 0 for 17 installs",
                                         (unsigned long long)w.flows[0].preps);
      return true;
    });
  }

  if (suite == "dispatch_epoch") {
    for (int k = 0; k < 3; k++) {
      s.wait(100 * kUs);
      s.mark_links();
      s.add("stop RXC 0", [&w] {
        w.grace_until = w.now + 40 * kUs;
        w.links[0].stop_clock(w.now, 2100 * kNs);
        return true;
      });
      s.wait_up(0);
    }
  }

  if (suite == "switch_late") {
    // The switch is sent with nothing outstanding before it, so only the
    // rule that it holds its ring room until a later record keeps the
    // boundaries within what the engine holds.
    s.add("flow 0 returned", [&w] {
      const Flow& f = w.flows[0];
      return f.budget == 0 && f.bytes.empty() && f.seen_returned == f.returned;
    });
    s.add("switch without install", [&s, &w] {
      Flow& f = w.flows[0];
      s.switch_gen = 1 - f.gen;
      f.switch_request = s.switch_gen;
      f.budget += 12;
      s.mark = w.now;
      return true;
    });
    s.add("late install", [&s, &w] {
      if (w.now - s.mark < 100 * kUs) return false;
      const Flow& f = w.flows[0];
      int outstanding = int(f.boundaries.size());
      std::printf("switch_late: %d boundaries outstanding, %llu bytes staged behind the switch\n",
                  outstanding, (unsigned long long)(f.generated - f.returned));
      w.install_update(0, s.switch_gen, 1);
      return true;
    });
    s.add("switch passed", [&s, &w] {
      const Flow& f = w.flows[0];
      return f.gen == s.switch_gen && f.budget == 0 && f.bytes.empty();
    });
  }

  if (suite == "limit_resend") {
    s.wait(30 * kUs);
    s.mark_links();
    s.add("LIMIT lost", [&w] {
      w.links[0].send_message({0x03, 0x00, 0x00, 0x00, 64});
      w.flows[0].limit_after_resume = 64;
      w.grace_until = w.now + 70 * kUs;
      w.links[0].stop_clock(w.now, 50 * kUs);
      return true;
    });
    s.wait_up(0);
    s.add("more spans", [&w] {
      w.flows[0].budget += 2000;
      return true;
    });
  }

  if (suite == "resume_running") {
    // Flow 0 gets a RESUME while a record of it is in an engine, which must
    // halt it. Its older records still come back under the old numbers,
    // and a new install and RESUME start it again. Flow 1 gets a RESUME
    // once it has drained, which is a plain new start.
    s.wait(20 * kUs);
    s.add("arm", [&s, &w] {
      w.on_job = [&s, &w](int slot, int flow, bool prep, int length) {
        Flow& f = w.flows[0];
        if (s.hook_fired || flow != 0 || prep || length < 512) return;
        s.hook_fired = true;
        w.note("record job of flow 0 in slot %d, RESUME follows", slot);
        s.new_start(0, f.seq + 5000, f.position + 100000);
        f.budget = 0;
        f.state = Flow::State::Installing;
        s.mark = w.now;
      };
      return true;
    });
    s.add("RESUME sent", [&s] { return s.hook_fired; });
    s.add("flow 0 halted", [&s, &w] {
      if (s.status == 3) return true;
      if (w.now - s.mark > 200 * kUs) {
        w.error("flow 0 does not read halted 200 us after a RESUME with a record in an engine");
        s.give_up = true;
        return true;
      }
      if (!w.qspi_busy() && w.now - s.polled >= 5 * kUs) {
        s.polled = w.now;
        w.qspi_read(0x10000, 1, [&s](const std::vector<uint32_t>& v) { s.status = v[0] & 3; });
      }
      return false;
    });
    s.add("install again", [&s, &w] {
      Flow& f = w.flows[0];
      w.install(0, f.gen, 0, [&s, &w](int code) {
        if (code != 0) w.error("flow 0: install after the halt answered %d, expected ACTIVE", code);
        if (w.flows[0].records_out > 0)
          w.error("flow 0: INSTALL not busy while %d of its records are in engines",
                  w.flows[0].records_out);
        s.install_answered = w.now;
      });
      return true;
    });
    // Chunks under the old numbers are ahead of the new ones in our
    // stream, but we cannot count them, so we let the egress ring drain.
    s.add("ring drained", [&s, &w] {
      return s.install_answered >= 0 && w.now - s.install_answered > 150 * kUs;
    });
    s.add("new start", [&w] {
      Flow& f = w.flows[0];
      for (Run& r : f.runs) r.resent = true;
      f.seq += 7000;
      f.position += 200000;
      f.resend_run = 0;
      f.resend_offset = 0;
      f.budget = 3000;
      f.state = Flow::State::Ready;
      return true;
    });
    s.add("flow 1 drained", [&w] {
      const Flow& f = w.flows[1];
      return f.budget == 0 && f.bytes.empty() && f.seen_returned == f.generated;
    });
    s.add("flow 1 new start", [&s, &w] {
      Flow& f = w.flows[1];
      f.seq += 9000;
      f.position += 300000;
      f.edge = f.position;
      f.seen_position = f.position;
      s.new_start(1, f.seq, f.position);
      f.budget = 3000;
      return true;
    });
  }

  if (suite == "peer_epoch") {
    // On link 2 our epochs 0 and then 16, which differ only above bit 3,
    // and then 210 on link 1 under traffic. Link 2 restarts idle, so that no
    // frame decided before the entry can add a handshake and move the epoch
    // that the engine holds. Link 2 is not failed at once, so that a link 2
    // that stays down still leaves the case of link 1 to be seen.
    s.add("link 2 drained", [&s] { return s.link_drained(2); });
    s.wait(15 * kUs);
    s.mark_links();
    s.add("restart link 2 at epoch 0", [&w] {
      w.links[2].restart_now(w.now, 0);
      return true;
    });
    s.wait_up_within(2, 200 * kUs);
    s.wait_resumed(2, 300 * kUs);
    s.wait(20 * kUs);
    s.mark_links();
    s.add("restart link 2 at epoch 16", [&w] {
      w.links[2].restart_now(w.now, 16);
      return true;
    });
    s.add("link 2 up at epoch 16", [&s, &w] {
      const Link& l = w.links[2];
      bool up = l.ups > s.ups_before[2] && l.up();
      if (!up && w.now - s.step_start < 200 * kUs) return false;
      int moves = w.epoch_moves[2] - s.epoch_moves_before[2];
      if (!up)
        w.error("link 2: not up 200 us after our restart at epoch 16 that followed epoch 0, "
                "the engine echoes %d and its epoch moved %d times", l.last_echo(), moves);
      else if (moves != 1)
        w.error("link 2: engine epoch moved %d times after our restart at epoch 16, expected "
                "once", moves);
      return true;
    });
    s.mark_links();
    s.add("restart link 1 at epoch 210", [&w] {
      w.links[1].restart_now(w.now, 210);
      return true;
    });
    s.wait_up_within(1, 200 * kUs);
    s.add("link 2 up", [&s, &w] {
      if (w.links[2].up()) return true;
      s.give_up = true;
      return true;
    });
    s.wait_resumed(1, 300 * kUs);
    s.wait_resumed(2, 300 * kUs);
  }

  if (suite == "restart_fields") {
    // Each restart entry comes while link 0 sends full frames back to back,
    // so a data frame is decided and waiting: a receive reset of link 1, a
    // loss of RXC 2, and eleven restarts of ours on link 0.
    s.wait(40 * kUs);
    s.mark_links();
    s.add("reset receive domain 1", [&s, &w] {
      s.reset_ends[3] = 0;
      w.grace_until = w.now + 30 * kUs;
      w.qspi_write(0x2C, {1u << 5});
      return true;
    });
    s.add("reset over", [&s] { return s.reset_ends[3] > 0; });
    s.wait_up_within(1, 200 * kUs);
    s.wait_resumed(1, 300 * kUs);
    s.wait(20 * kUs);
    s.mark_links();
    s.add("stop RXC 2", [&w] {
      w.grace_until = w.now + 40 * kUs;
      w.links[2].stop_clock(w.now, 2100 * kNs);
      return true;
    });
    s.wait_up_within(2, 200 * kUs);
    s.wait_resumed(2, 300 * kUs);

    // Our restart frame is placed to end `lead` ns before the engine's next
    // frame would start, taking the frame under way as a full one with the
    // 12-byte gap after it. A frame that ends short before our restart has
    // gone out cancels it, and the next frame is taken instead. Our frames
    // start on byte times of 8 ns, so the leads step by half of that around
    // the 64 to 80 ns where entry meets a descriptor issue, the likeliest
    // first.
    for (int lead_ns : {68, 72, 64, 76, 60, 80, 56, 84, 52, 88, 92}) {
      int64_t lead = lead_ns * kNs;
      s.wait(20 * kUs);

      // 40 us of spans staged behind shut windows keep link 0 sending full
      // frames after the windows open, also once we fall quiet
      s.add("shut windows of link 0", [&w] {
        for (Flow& f : w.flows)
          if (f.used && f.link == 0) {
            f.window_capped = true;
            f.window_cap = f.edge;
          }
        return true;
      });
      s.wait(40 * kUs);
      s.add("open windows of link 0", [&w] {
        for (Flow& f : w.flows) f.window_capped = false;
        return true;
      });
      s.wait(5 * kUs);
      s.mark_links();
      s.add("link 0 quiet", [&w] {
        w.links[0].set_quiet(true);
        return true;
      });
      s.add("aim restart", [&s, &w, lead] {
        if (!w.links[0].wire_idle()) return false;
        s.aim(lead);
        return true;
      });
      s.wait_up_within(0, 200 * kUs);
      s.wait_resumed(0, 300 * kUs);
    }
    s.add("stop spans", [&w] {
      for (Flow& f : w.flows) f.budget = 0;
      return true;
    });
  }

  if (suite == "goback_ack") {
    // Three times, our acks stay put on every link for 150 us, three go-backs'
    // worth, while spans go on in frames of 256 bytes so that the egress
    // rings fill. The ack then goes out alone as the engine starts a frame
    // below it, and reaches the engine early in that frame.
    for (int k = 0; k < 3; k++) {
      s.wait(60 * kUs);
      s.add("freeze acks", [&s, &w] {
        for (Link& l : w.links) l.freeze_ack(256);
        s.mark = w.now;
        return true;
      });
      s.wait(150 * kUs);
      s.add("release at a go-back", [&s, &w] {
        for (int index = 0; index < kLinks; index++)
          w.links[size_t(index)].on_header = [&s, &w, index](int64_t, uint32_t offset, bool restart) {
            Link& l = w.links[size_t(index)];
            if (restart || !serial_lt(offset, l.received())) return;
            l.on_header = nullptr;
            w.note("link %d: go-back frame at %u, our ack %u goes out", index, offset, l.received());
            l.release_ack();
            s.releases++;
          };
        return true;
      });
      s.add("acks released", [&s, &w, k] {
        bool frozen = false;
        for (const Link& l : w.links) frozen |= l.ack_frozen();
        if (!frozen) return true;
        if (w.now - s.step_start < 200 * kUs) return false;
        w.error("round %d: no go-back on some link 200 us after 150 us without acks", k);
        s.give_up = true;
        return true;
      });
    }
    s.add("stop spans", [&w] {
      for (Flow& f : w.flows) f.budget = 0;
      return true;
    });
  }

  if (suite == "restart_window") {
    // Our window lead (window less ack) is recorded from every ordinary
    // frame, and after a restart the frames of the new engine epoch must
    // not lead by more than the starting 3,072 bytes. The flows send nothing
    // after the restart but RESUME, LIMIT and WINDOW, so the ack stays
    // within the first 512-byte block.
    s.add("watch windows", [&s, &w] {
      for (int index = 0; index < 2; index++)
        w.links[size_t(index)].on_frame = [&s, &w, index](const EngineFrame& e) {
          if (!e.restart) s.lead[index] = e.window - e.ack;
          if (s.window_epoch[index] < 0 || e.epoch == s.window_epoch[index]) return;
          s.frames_after[index]++;
          s.lead_after[index] = std::max(s.lead_after[index], e.window - e.ack);
          if (e.window - e.ack > 3072)
            w.error("link %d: %s frame of the new engine epoch %d advertises %u bytes past ack %u, "
                    "above the starting 3,072", index, e.restart ? "restart" : "ordinary", e.epoch,
                    e.window - e.ack, e.ack);
        };
      return true;
    });
    for (int round = 0; round < 2; round++) {
      s.add("links 0 and 1 drained", [&s] { return s.link_drained(0) && s.link_drained(1); });
      s.wait(15 * kUs);

      // The links restart one after the other, because a release walk
      // queued behind another link's lets an early install answer PENDING.
      for (int index = 0; index < 2; index++) {
        s.mark_links();
        s.add(round ? "receive reset" : "processor restart", [&s, &w, round, index] {
          std::printf("restart_window: round %d, link %d leads %u bytes before the restart\n",
                      round, index, s.lead[index]);
          if (s.lead[index] < 6144)
            w.error("link %d: window only %u bytes past the ack before the restart, so the case "
                    "was not reached", index, s.lead[index]);
          s.window_epoch[index] = w.links[size_t(index)].peer_epoch();
          s.frames_after[index] = 0;
          s.lead_after[index] = 0;
          w.grace_until = w.now + 40 * kUs;
          if (round)
            w.qspi_write(0x2C, {1u << (4 + index)});
          else
            w.links[size_t(index)].restart_now(w.now, -1);
          return true;
        });
        s.wait_up_within(index, 200 * kUs);
        s.wait_resumed(index, 300 * kUs);
      }
      s.wait(20 * kUs);
      s.add("windows after the restart", [&s, &w, round] {
        for (int index = 0; index < 2; index++) {
          std::printf("restart_window: round %d, link %d, %d frames of the new epoch, most %u "
                      "bytes past the ack\n", round, index, s.frames_after[index],
                      s.lead_after[index]);
          if (!s.frames_after[index])
            w.error("link %d: no frame of the new engine epoch was seen", index);
          s.window_epoch[index] = -1;
        }
        if (round == 0)
          for (Flow& f : w.flows)
            if (f.used && f.link < 2) f.budget += 16384;
        return true;
      });
    }
  }

  if (suite == "restart_events") {
    // Two bytes more before the RESUME offer it about one core cycle later
    // against the restart entry, and the window where it fails is a cycle
    // or two wide, so RESUME goes in steps of two bytes. The other events
    // go in steps of four over a shorter range.
    s.wait(20 * kUs);
    for (int kind = Impl::EV_RESUME; kind <= Impl::EV_SPAN; kind++) {
      int step = kind == Impl::EV_RESUME ? 2 : 4;
      int last = kind == Impl::EV_RESUME ? 80 : 64;
      for (int at = 24; at <= last; at += step) s.restart_after_event(kind, at);
      s.add("event done", [&w, kind, step, last] {
        std::printf("restart_events: %s at 24 to %d bytes into its frame in steps of %d, flow 6 "
                    "idle after each restart and its key in force ACTIVE\n",
                    Impl::event_name(kind), last, step);
        if (kind == Impl::EV_RESUME) w.flows[6].held = false;
        return true;
      });
    }
  }

  if (suite == "status_restart") {
    s.status_case({0, 1, 2});
    s.status_case({1, 2});
  }

  if (suite == "io_reset_repeat") {
    // Links 0 and 1 hold their restart frames back, so that link 2 leaves
    // restart while the release walks, which run one link after another,
    // have not yet reached its flows.
    const int resets = 20;
    s.wait(40 * kUs);
    for (int k = 0; k < resets; k++) {
      s.add("pause", [&s, &w] {
        if (s.pause_until < 0) s.pause_until = w.now + w.rng.range(0, 20) * kUs;
        if (w.now < s.pause_until) return false;
        s.pause_until = -1;
        return true;
      });
      s.add("io reset", [&s, &w] {
        for (int l = 0; l < kLinks; l++) {
          s.ups_before[l] = w.links[size_t(l)].ups;
          s.seen_up[l] = false;
        }
        w.grace_until = w.now + 40 * kUs;
        QspiOp op;
        op.kind = QspiKind::Write;
        op.address = 0x2C;
        op.words = {2};
        w.qspi_urgent(op);
        int64_t hold = w.now + w.rng.range(8, 25) * kUs;
        w.links[0].hold_restart(hold);
        w.links[1].hold_restart(hold);
        s.mark = w.now;
        return true;
      });
      s.add("links seal again", [&s, &w, k] {
        bool all = true;
        for (int l = 0; l < kLinks; l++) {
          const Link& link = w.links[size_t(l)];
          if (!s.seen_up[l] && link.ups > s.ups_before[l] && link.up()) {
            s.seen_up[l] = true;
            s.chunks_at_up[l] = link.chunks;
          }
          if (!s.seen_up[l] || link.chunks == s.chunks_at_up[l]) all = false;
        }
        if (all) return true;
        if (w.now - s.mark < 400 * kUs) return false;
        for (int l = 0; l < kLinks; l++)
          if (!s.seen_up[l] || w.links[size_t(l)].chunks == s.chunks_at_up[l])
            w.error("io_clk reset %d: link %d %s and returned no record within 400 us", k + 1, l,
                    s.seen_up[l] ? "came up" : "did not come up");
        s.give_up = true;
        return true;
      });
    }
    s.add("stop traffic", [&w, resets] {
      std::printf("io_reset_repeat: every link sealed again after each of %d io_clk resets\n",
                  resets);
      for (Flow& f : w.flows) f.budget = 0;
      return true;
    });
  }

  if (suite == "sram_parity") {
    // Each span is sealed alone before the next is sent, so every record
    // ends beside lanes that nothing has written since power-up.
    for (int k = 0; k < 20; k++) {
      s.add("span", [&w] {
        w.flows[0].budget = uint64_t(w.rng.range(1, 100));
        return true;
      });
      s.add("span sealed", [&w] {
        const Flow& f = w.flows[0];
        return f.budget == 0 && f.bytes.empty();
      });
    }
  }

  if (suite == "core_reset_rows") {
    s.add("install flow 492", [&w] {
      const int id = Impl::kRowFlow;
      QspiOp op;
      op.kind = QspiKind::Install;
      op.flow = id;
      op.link = w.flows[size_t(id)].link;
      op.expect = 0;
      op.key = w.make_key(id, 1, w.pick_suite(id));
      w.qspi.push_back(op);
      return true;
    });
    s.add("flow 492 installed", [&w] { return w.qspi.empty(); });
    s.add("flow 492 idle", [&w] {
      w.qspi_read(0x10000 + 0x10 * uint32_t(Impl::kRowFlow), 1, [&w](const std::vector<uint32_t>& v) {
        if ((v[0] & 3) != 1)
          w.error("flow %d: FLOW_STATUS %08x after its install, expected idle", Impl::kRowFlow, v[0]);
      });
      return true;
    });
    s.wait(20 * kUs);
    s.add("core reset", [&s, &w] {
      s.rows_armed = true;
      w.grace_until = w.now + 30 * kUs;
      w.qspi_write(0x2C, {1});
      return true;
    });
    s.add("rows read", [&s] { return s.row_reads.size() == size_t(Impl::kRowReads); });
    s.add("rows reported", [&s, &w] {
      int nonzero = 0;
      for (auto& [after, value] : s.row_reads) nonzero += value != 0;
      std::printf("core_reset_rows: %d reads of FLOW_STATUS of flow %d from %.2f to %.2f us after "
                  "the core reset ended, %d not zero\n", Impl::kRowReads, Impl::kRowFlow,
                  double(s.row_reads.front().first) / kUs, double(s.row_reads.back().first) / kUs,
                  nonzero);
      return true;
    });
  }

  if (suite == "release_walk") s.three_losses(1, 80 * kUs);
  if (suite == "result_full") {
    // Every flow stages its bytes behind a shut window and the windows open
    // together, so the scheduler dispatches faster than the engines seal
    // until the egress rings fill, and the engines fill up. Each stall then
    // holds every source out of the flow-state pipeline while the engines
    // finish what they hold.
    s.add("spans staged", [&s] {
      for (int l = 0; l < kLinks; l++)
        if (!s.link_sent(l)) return false;
      return true;
    });
    s.wait(10 * kUs);
    s.add("open windows", [&w] {
      for (Flow& f : w.flows) {
        f.window_capped = false;
        for (Run& r : f.runs) r.arrived_ps = w.now;
      }
      return true;
    });
    for (int k = 0; k < 4; k++) {
      s.wait(k ? 2 * kUs : 3 * kUs);
      s.add("stall", [&w] {
        w.stall_request = true;
        return true;
      });
      s.add("stall over", [&w, k] { return w.stalls > k && !w.stalling; });
    }
  }

  if (suite == "dr15") {
    s.add("stage", [&w] {
      for (int id : {0, 3, 6, 9}) w.flows[size_t(id)].budget = 16384;
      return true;
    });
    s.add("staged", [&s, &w] { return s.link_sent(0); });
    s.wait(10 * kUs);
    s.add("open windows", [&s, &w] {
      for (int id : {0, 3, 6, 9}) w.flows[size_t(id)].window_capped = false;
      s.mark = w.now;
      return true;
    });
    s.wait(3 * kUs);
    s.add("one byte", [&w] {
      w.flows[12].budget = 1;
      return true;
    });
    s.add("byte sealed", [&w] { return w.flows[12].returned == 1; });
    s.add("flush bound", [&s, &w] {
      const Flow& f = w.flows[12];
      std::printf("dr15: the byte of flow 12 waited %.1f us to sealing, %.1f us after the "
                  "windows opened\n", double(f.worst_seal_ps) / kUs, double(w.now - s.mark) / kUs);
      if (f.worst_seal_ps > 100 * kUs)
        w.error("flow 12: its byte waited %.1f us to be sealed behind the released windows",
                double(f.worst_seal_ps) / kUs);
      return true;
    });
  }

  if (suite.rfind("rate", 0) == 0) {
    // events inside the measured millisecond
    if (suite == "rate_rxc_stop") {
      s.wait(550 * kUs);
      s.mark_links();
      s.add("stop RXC 0", [&w] {
        w.grace_until = w.now + 70 * kUs;
        w.links[0].stop_clock(w.now, 50 * kUs);
        return true;
      });
      s.wait(450 * kUs);
    } else if (suite == "rate_keyupdate") {
      // four flows of every link switch keys in each of five rounds
      for (int round = 0; round < 5; round++) {
        s.wait(150 * kUs);
        s.add("key updates", [&s, round] {
          for (int k = 0; k < 12; k++) s.key_update(36 * round + 3 * k + k % 3);
          return true;
        });
      }
      s.wait(250 * kUs);
    } else if (suite == "rate_random") {
      s.wait(400 * kUs);
      s.add("key updates", [&s, &w] {
        for (const Flow& f : w.flows)
          if (f.used && f.id % 32 == 5) s.key_update(f.id);
        return true;
      });
      s.wait(600 * kUs);
    } else {
      s.wait(cfg.traffic_ps);
    }
    s.add("stop traffic", [&s, &w] {
      for (Flow& f : w.flows) f.budget = 0;
      for (Link& l : w.links) l.measure_until = w.now;
      // A flow that switched keys sends a few bytes more, so that a record
      // after its switch shows the new key.
      for (int id : s.updated) w.flows[size_t(id)].budget = 100;
      return true;
    });
  }

  s.add("drained", [&w] { return w.drained(); });
  s.wait(5 * kUs);
  if (suite == "result_queue" || suite == "span_pairs" || suite == "keyupdate_twice")
    s.check_flow_counters();
  if (suite == "release_walk") s.check_flow_counters(5);
  if (suite == "sram_parity") {
    s.add("STATUS", [&w] {
      w.qspi_read(0x10, 1, [&w](const std::vector<uint32_t>& v) {
        std::printf("sram_parity: STATUS %08x\n", v[0]);
        if (v[0] & 0x100)
          w.error("STATUS %08x reports an SRAM parity error, but no stored byte was corrupted", v[0]);
      });
      return true;
    });
    s.add("STATUS read", [&w] { return w.qspi.empty(); });
  }
  if (suite == "result_full") s.check_flow_counters();
  if (suite == "dr15") {
    s.add("FLOW_LATE", [&s, &w] {
      for (int id : {0, 3, 6, 9, 12})
        w.qspi_read(0x1000C + 0x10 * uint32_t(id), 1,
                    [&s, id](const std::vector<uint32_t>& v) { s.flow_late[id] = v[0]; });
      return true;
    });
    s.add("FLOW_LATE read", [&w] { return w.qspi.empty(); });
  }
  if (suite == "rate_chacha_1_spread") {
    s.add("FLOW_LATE", [&s, &w] {
      for (const Flow& f : w.flows) {
        if (!f.used) continue;
        int id = f.id;
        w.qspi_read(0x1000C + 0x10 * uint32_t(id), 1,
                    [&s, id](const std::vector<uint32_t>& v) { s.flow_late[id] = v[0]; });
      }
      return true;
    });
    s.add("FLOW_LATE read", [&w] { return w.qspi.empty(); });
  }
  s.read_link_registers();
  s.add("counters", [&s, &w] {
    s.measuring = false;
    const char* names[8] = {"LINK_STATUS", "RX_FRAMES", "RX_DROPS", "TX_FRAMES",
                            "TX_GOBACKS", "LATE_BYTES", "LINK_HALTS", "LOSSES"};
    for (int l = 0; l < kLinks; l++) {
      std::printf("link %d registers:", l);
      for (int i = 0; i < 8; i++) std::printf(" %s=%u", names[i], s.link_regs[l][i]);
      std::printf("\n");
      uint32_t halts = w.settings.suite == "resume_running" && l == 0 ? 1 : 0;
      if (s.link_regs[l][6] != halts)
        w.error("link %d: %u flows halted, expected %u", l, s.link_regs[l][6], halts);
      uint32_t status = s.link_regs[l][0];
      if ((status & 0xF) != 0x3 || (status & 0xFFFFF0F0u))
        w.error("link %d: LINK_STATUS %08x, expected clock present, up, no restart or error "
                "and undefined bits zero", l, status);
      if ((status >> 8 & 0xF) != (w.links[size_t(l)].peer_epoch() & 0xFu))
        w.error("link %d: LINK_STATUS epoch %u, our link header shows %u", l, status >> 8 & 0xF,
                w.links[size_t(l)].peer_epoch() & 0xFu);
    }
    const std::string& suite = w.settings.suite;
    if (suite == "errors") {
      for (int l = 0; l < kLinks; l++) {
        const Link& link = w.links[size_t(l)];
        if (s.link_regs[l][2] < link.tx_bad_fcs)
          w.error("link %d: RX_DROPS is %u after %llu frames with a bad FCS", l, s.link_regs[l][2],
                  (unsigned long long)link.tx_bad_fcs);
        if (link.rx_injected_data && !s.link_regs[l][4])
          w.error("link %d: TX_GOBACKS is zero after %llu frames with data were dropped", l,
                  (unsigned long long)link.rx_injected_data);
      }
    }
    // which links must have restarted: a receive domain takes only its own
    // link down, core and io take all three
    if (suite.rfind("reset_", 0) == 0 || suite == "rxc") {
      for (int l = 0; l < kLinks; l++) {
        uint64_t want = 0;
        if (suite == "reset_core" || suite == "reset_io") want = 1;
        if (suite == "reset_rx" + std::to_string(l)) want = 1;
        if (suite == "rxc") want = l == 0 ? 0 : 1;
        // a reset can come while the links still restart after the last
        if (suite == "reset_io_prep") {
          if (!w.links[size_t(l)].restarts) w.error("link %d: no restart after the resets", l);
          continue;
        }
        if (w.links[size_t(l)].restarts != want)
          w.error("link %d: %llu restarts, expected %llu", l,
                  (unsigned long long)w.links[size_t(l)].restarts, (unsigned long long)want);
      }
    }
    if (suite == "rxc") {
      // the 50 us stop must have caught records across a key switch
      std::printf("rxc: %llu records sealed again after a restart, %llu key switches sent again\n",
                  (unsigned long long)w.resealed_records, (unsigned long long)w.resent_switches);
      if (!w.resealed_records || !w.resent_switches)
        w.error("the link loss caught no key switch in flight, so the resume path is unchecked");
      const uint32_t losses[3] = {0, 1, 1};
      for (int l = 0; l < kLinks; l++)
        if (s.link_regs[l][7] - s.losses_before[l] != losses[l])
          w.error("link %d: LOSSES went from %u to %u, expected %u more", l, s.losses_before[l],
                  s.link_regs[l][7], losses[l]);
    }
    // Rate runs must keep every transmit direction full and meet the flush
    // bound. Utilization counts frame bytes and the 12-byte gap after each.
    if (suite.rfind("rate", 0) == 0) {
      for (int l = 0; l < kLinks; l++) {
        const Link& link = w.links[size_t(l)];
        double use = link.rx_cycles ? 100.0 * double(link.rx_busy) / double(link.rx_cycles) : 0;
        double full = double(link.rx_cycles) * kStreamPerFrame / (kStreamPerFrame + 54);
        double good = link.rx_cycles ? 100.0 * double(link.rx_stream) / full : 0;
        std::printf("rate: link %d wire busy %.1f %%, new stream %.1f %% of 120.6 MB/s, "
                    "LATE_BYTES %u, worst wait %.1f us to sealing\n", l, use, good,
                    s.link_regs[l][5], double(link.worst_seal_ps) / kUs);
        // The stopped link of rate_rxc_stop has no rate to keep.
        if (suite == "rate_rxc_stop" && l == 0 && w.settings.fault != "rxc") continue;
        if (good < 98.0)
          w.error("link %d: new stream at %.1f %% of the full-frame rate, below 98 %%", l, good);
        if (s.link_regs[l][5]) w.error("link %d: %u bytes sealed late", l, s.link_regs[l][5]);
        if (suite == "rate_fairness") {
          double heavy = full > 0 ? 100.0 * double(link.heavy_bytes) / full : 0;
          double light = full > 0 ? 100.0 * double(link.light_bytes) / full : 0;
          std::printf("rate_fairness: link %d heavy flow %.1f %%, light flows %.1f %% of the "
                      "full-frame stream\n", l, heavy, light);
          if (heavy < 50.0)
            w.error("link %d: the heavy flow took %.1f %% of the link, not the rest beside "
                    "%.1f %% of light flows", l, heavy, light);
        }
      }
      if (suite == "rate_fairness") {
        int64_t light = 0;
        for (const Flow& f : w.flows)
          if (f.used && f.id >= kLinks) light = std::max(light, f.worst_seal_ps);
        std::printf("rate_fairness: worst light byte wait %.1f us to sealing\n",
                    double(light) / kUs);
      }
      if (!s.updated.empty()) {
        int64_t others = 0, switched = 0;
        for (const Flow& f : w.flows) {
          if (!f.used) continue;
          if (s.updated.count(f.id)) {
            switched = std::max(switched, f.worst_seal_ps);
            if (f.switches_taken == 0) w.error("flow %d: its key switch was never taken", f.id);
          } else {
            others = std::max(others, f.worst_seal_ps);
          }
        }
        std::printf("%s: %zu flows switched keys, worst wait %.1f us on the others and %.1f us "
                    "on them\n", suite.c_str(), s.updated.size(), double(others) / kUs,
                    double(switched) / kUs);
      }
      // The engine's counters must hold every byte that we saw sealed past
      // the bound, counted from the end of its frame at our pins.
      if (suite == "rate_chacha_1_spread") {
        std::printf("late: receive clocks at %+.0f, %+.0f and %+.0f ppm\n", w.settings.ppm[0],
                    w.settings.ppm[1], w.settings.ppm[2]);
        for (int l = 0; l < kLinks; l++) {
          uint64_t late = 0, margin = 0, counted = 0;
          for (const Flow& f : w.flows) {
            if (!f.used || f.link != l) continue;
            uint32_t count = s.flow_late[f.id];
            late += f.late_bytes;
            margin += f.late_margin_bytes;
            counted += count;
            if (count || f.late_bytes)
              std::printf("late: flow %d FLOW_LATE %u, %llu bytes sealed over 100 us after "
                          "arrival, %llu over %.0f us, worst wait %.1f us\n", f.id, count,
                          (unsigned long long)f.late_bytes,
                          (unsigned long long)f.late_margin_bytes,
                          double(w.settings.late_margin_ps) / kUs, double(f.worst_seal_ps) / kUs);
            if (count < f.late_bytes)
              w.error("flow %d: FLOW_LATE %u misses some of the %llu bytes sealed more than "
                      "100 us after their frame ended at our pins", f.id, count,
                      (unsigned long long)f.late_bytes);
          }
          const Link& link = w.links[size_t(l)];
          std::printf("late: link %d LATE_BYTES %u, FLOW_LATE sum %llu, %llu bytes sealed over "
                      "100 us after arrival, %llu over %.0f us, worst wait %.1f us (flow %d, "
                      "sealed at %.1f us)\n", l, s.link_regs[l][5], (unsigned long long)counted,
                      (unsigned long long)late, (unsigned long long)margin,
                      double(w.settings.late_margin_ps) / kUs, double(link.worst_seal_ps) / kUs,
                      link.worst_seal_flow, double(link.worst_seal_at_ps) / kUs);
          if (s.link_regs[l][5] < late)
            w.error("link %d: LATE_BYTES %u misses some of the %llu bytes sealed more than "
                    "100 us after their frame ended at our pins", l, s.link_regs[l][5],
                    (unsigned long long)late);
        }
      }
      std::printf("rate: worst byte wait %.1f us to sealing, %.1f us to its return\n",
                  double(w.worst_seal_wait_ps) / kUs, double(w.worst_wait_ps) / kUs);
      if (w.seal_times_seen == 0) w.error("no seal time was seen, so the flush bound is unchecked");
      if (w.worst_seal_wait_ps > kFlushBound)
        w.error("a byte waited %.1f us to be sealed, over 100 us", double(w.worst_seal_wait_ps) / kUs);
    }
    // restarts and LOSSES of the directed suites
    static const std::map<std::string, std::array<int, 6>> expected = {
        {"loss_keyswitch", {1, 0, 0, 1, 0, 0}},    {"oneway", {0, 1, 0, 0, 0, 0}},
        {"restart_leave", {0, 0, 1, 0, 0, 1}},     {"stale_job", {1, 0, 0, 1, 0, 0}},
        {"update_lands_idle", {1, 0, 0, 1, 0, 0}}, {"install_tag", {1, 0, 0, 1, 0, 0}},
        {"dispatch_epoch", {3, 0, 0, 3, 0, 0}},    {"limit_resend", {1, 0, 0, 1, 0, 0}},
        {"keyupdate_closed", {0, 0, 0, 0, 0, 0}},  {"keyupdate_twice", {0, 0, 0, 0, 0, 0}},
        {"partials", {0, 0, 0, 0, 0, 0}},          {"window_hang", {0, 0, 0, 0, 0, 0}},
        {"result_queue", {0, 0, 0, 0, 0, 0}},      {"span_pairs", {0, 0, 0, 0, 0, 0}},
        {"switch_late", {0, 0, 0, 0, 0, 0}},       {"release_walk", {0, 3, 0, 0, 3, 0}},
        {"result_full", {0, 0, 0, 0, 0, 0}},       {"dr15", {0, 0, 0, 0, 0, 0}},
        {"rate_rxc_stop", {1, 0, 0, 1, 0, 0}},     {"resume_running", {0, 0, 0, 0, 0, 0}},
        {"peer_epoch", {0, 1, 2, 0, 0, 0}},        {"goback_ack", {0, 0, 0, 0, 0, 0}},
        {"sram_parity", {0, 0, 0, 0, 0, 0}},       {"status_restart", {1, 2, 2, 0, 0, 0}}};
    auto want = expected.find(suite);
    if (want != expected.end()) {
      for (int l = 0; l < kLinks; l++) {
        uint64_t restarts = w.links[size_t(l)].restarts;
        uint32_t losses = s.link_regs[l][7] - s.losses_before[l];
        if (restarts != uint64_t(want->second[size_t(l)]))
          w.error("link %d: %llu restarts, expected %d", l, (unsigned long long)restarts,
                  want->second[size_t(l)]);
        if (losses != uint32_t(want->second[size_t(3 + l)]))
          w.error("link %d: LOSSES grew by %u, expected %d", l, losses,
                  want->second[size_t(3 + l)]);
      }
    }
    // restarts alone, because a receive reset may or may not count a loss
    static const std::map<std::string, std::array<int, 3>> restarts_only = {
        {"restart_fields", {11, 1, 1}}, {"restart_window", {2, 2, 0}}};
    auto only = restarts_only.find(suite);
    if (only != restarts_only.end())
      for (int l = 0; l < kLinks; l++)
        if (w.links[size_t(l)].restarts != uint64_t(only->second[size_t(l)]))
          w.error("link %d: %llu restarts, expected %d", l,
                  (unsigned long long)w.links[size_t(l)].restarts, only->second[size_t(l)]);
    if (suite == "restart_fields") {
      std::printf("restart_fields: %d restarts aimed at a frame start, %d of them behind a full "
                  "frame\n", s.aimed, s.aimed_full);
      if (s.aimed_full < 8)
        w.error("only %d of the aimed restarts followed a full frame, so the case was not reached",
                s.aimed_full);
    }
    if (suite == "goback_ack") {
      uint64_t repeats = 0, bytes = 0;
      for (const Link& l : w.links) {
        repeats += l.repeats;
        bytes += l.repeat_bytes;
      }
      std::printf("goback_ack: %d acks released at a go-back frame, %llu frames below our "
                  "receive offset with %llu bytes compared\n", s.releases,
                  (unsigned long long)repeats, (unsigned long long)bytes);
      if (s.releases != 3 * kLinks)
        w.error("%d of %d acks released at a go-back frame", s.releases, 3 * kLinks);
    }
    if (suite == "loss_keyswitch") {
      std::printf("loss_keyswitch: %llu records sealed again, %llu key switches sent again\n",
                  (unsigned long long)w.resealed_records, (unsigned long long)w.resent_switches);
      if (!w.resealed_records || !w.resent_switches)
        w.error("the loss caught no records across a key switch, so the case was not reached");
    }
    if (suite == "keyupdate_closed") {
      for (int id = 1; id <= 100; id++)
        if (w.flows[size_t(id)].gen != 1)
          w.error("flow %d: ended under generation %d, expected 1", id, w.flows[size_t(id)].gen);
    }
    if (suite == "keyupdate_twice")
      std::printf("keyupdate_twice: %d PENDING_BUSY answers\n", s.busy_answers);
    if (suite == "result_queue") {
      std::printf("result_queue: %llu cycles with more than one result, at most %llu\n",
                  (unsigned long long)w.multi_results, (unsigned long long)w.worst_results);
      if (!w.multi_results) w.error("no two results came in one cycle, so the case was not reached");
    }
    if (suite == "window_hang") {
      std::printf("window_hang: link 0 window shut for at most %.1f us with stream queued\n",
                  double(w.links[0].worst_shut_ps) / kUs);
      if (w.links[0].worst_shut_ps > 100 * kUs)
        w.error("link 0: our stream waited %.1f us for window", double(w.links[0].worst_shut_ps) / kUs);
    }
    if (suite == "stale_job" || suite == "dispatch_epoch")
      std::printf("%s: %llu jobs dispatched with an old link epoch, %llu results of an old "
                  "epoch\n", suite.c_str(), (unsigned long long)w.stale_jobs,
                  (unsigned long long)w.stale_results);
    if (suite == "stale_job" && !w.stale_results)
      w.error("no record finished after its link was lost, so the case was not reached");
    if (suite == "release_walk") {
      std::printf("release_walk: record jobs in engines at each loss");
      int least = INT32_MAX;
      for (int n : w.jobs_at_loss) {
        std::printf(" %d", n);
        least = std::min(least, n);
      }
      std::printf(", %llu results during the walks, %llu of them for other links\n",
                  (unsigned long long)w.results_in_walk, (unsigned long long)w.walk_results_other);
      if (w.jobs_at_loss.size() != 3 || least < 1)
        w.error("a loss found no record of its link in an engine, so the case was not reached");
      if (!w.walk_results_other)
        w.error("no result of another link came in during a walk, so the case was not reached");
      // The walks that matter are the three of link 1, after the links
      // first came up.
      int own = 0, stale_running = 0, current = 0;
      for (size_t k = 0; k < w.walk_counts.size(); k++) {
        const World::WalkCounts& c = w.walk_counts[k];
        std::printf("release_walk: walk %zu took %d results of its link between steps (%d of "
                    "flows not yet walked) and %d of other links; stage 5 dropped %d old-epoch "
                    "results of running rows and %d of released rows, and applied %d current "
                    "ones\n", k, c.own_between, c.own_ahead, c.other_between, c.stale_running,
                    c.stale_idle, c.current);
        own += c.own_between;
        stale_running += c.stale_running;
        current += c.current;
      }
      if (!own)
        w.error("no result of the released link came in between the steps of a walk");
      if (!stale_running)
        w.error("no old-epoch result met a row that the walk had not yet released, so the "
                "epoch compare alone was never tested");
      if (!current) w.error("no current result came in during a walk");
    }
    if (suite == "result_full") {
      std::printf("result_full: %d stalls of %d cycles, %llu results during them\n", w.stalls,
                  w.settings.stall_cycles, (unsigned long long)w.stall_results);
      std::printf("result_full: per engine, most jobs held as a stall began");
      for (int e = 0; e < 5; e++) std::printf(" %d", w.stall_held_most[e]);
      std::printf(", deepest queue during a stall");
      for (int e = 0; e < 5; e++) std::printf(" %d", w.stall_queue_most[e]);
      std::printf(", deepest queue in the run");
      for (int e = 0; e < 5; e++) std::printf(" %d", w.queue_deepest[e]);
      std::printf(" of %d; %d results met a full queue, most results waiting in all queues %d\n",
                  w.queue_depth, w.queue_full_meets, w.queue_total_deepest);
      if (w.queue_full_meets)
        w.error("%d results arrived at a full result queue of %d entries", w.queue_full_meets,
                w.queue_depth);
      // A stall is long enough when some engine put every job it held into
      // its queue.
      bool emptied = false;
      for (int e = 0; e < 5; e++)
        if (w.stall_held_most[e] > 0 && w.stall_queue_most[e] >= w.stall_held_most[e]) emptied = true;
      if (!w.stall_results || !emptied)
        w.error("no engine emptied into its queue during a stall, so the case was not reached");
    }
    if (suite == "dr15") {
      uint32_t sum = 0;
      uint64_t late = 0;
      for (auto& [id, count] : s.flow_late) {
        const Flow& f = w.flows[size_t(id)];
        uint64_t seen = f.late_margin_bytes + (w.settings.fault == "late" ? count + 1 : 0);
        std::printf("dr15: flow %d FLOW_LATE %u, %llu bytes seen late\n", id, count,
                    (unsigned long long)seen);
        sum += count;
        late += seen;
        if (count < seen)
          w.error("flow %d: FLOW_LATE %u misses some of the %llu bytes sealed late", id, count,
                  (unsigned long long)seen);
      }
      std::printf("dr15: LATE_BYTES %u on link 0, %llu bytes seen late, %d released beyond "
                  "E_MAX\n", s.link_regs[0][5], (unsigned long long)late, 4 * 16384 - 8192);
      if (s.flow_late[12]) w.error("flow 12: FLOW_LATE %u, but its byte was in an open window", s.flow_late[12]);
      if (s.link_regs[0][5] != sum)
        w.error("link 0: LATE_BYTES %u, its flows' FLOW_LATE sum to %u", s.link_regs[0][5], sum);
      for (int l = 1; l < kLinks; l++)
        if (s.link_regs[l][5]) w.error("link %d: LATE_BYTES %u with no traffic", l, s.link_regs[l][5]);
    }
    if (suite == "reset_io_prep") {
      std::printf("reset_io_prep: %d io_clk resets placed at a job, %d prep jobs lost in a slot, "
                  "restarts %llu %llu %llu\n", w.io_resets_placed, w.preps_lost,
                  (unsigned long long)w.links[0].restarts, (unsigned long long)w.links[1].restarts,
                  (unsigned long long)w.links[2].restarts);
      if (w.io_resets_placed != 8)
        w.error("%d of 8 io_clk resets placed", w.io_resets_placed);
      if (w.preps_lost < 4)
        w.error("only %d prep jobs were lost in a slot, so the case was not reached", w.preps_lost);
      for (int l = 0; l < kLinks; l++)
        if (s.link_regs[l][5])
          w.error("link %d: LATE_BYTES %u, but no byte waited long", l, s.link_regs[l][5]);
    }
    if (suite == "keyswitch") {
      if (w.flows[0].gen != 1 || w.flows[1].gen != 1 || w.flows[2].gen != 0)
        w.error("key switches not all taken: generations %d %d %d", w.flows[0].gen,
                w.flows[1].gen, w.flows[2].gen);
    }
    return true;
  });
}

// Returns 0 while running, 1 when passed, 2 when failed
int Script::poll(int64_t now) {
  Impl& s = *impl_;
  World& w = s.w;
  w.run_pending(now);
  if (now > w.settings.time_limit_ps) {
    w.error("time limit of %.0f us reached in step '%s'", double(w.settings.time_limit_ps) / kUs,
            s.at < s.steps.size() ? s.steps[s.at].name : "end");
    return finish();
  }
  while (s.at < s.steps.size() && !s.give_up) {
    if (!s.steps[s.at].run()) return 0;
    w.note("step '%s' done", s.steps[s.at].name);
    s.at++;
    s.step_start = w.now;
  }
  return finish();
}

int Script::finish() {
  World& w = impl_->w;
  // A suite that gave up has traffic in flight, which says nothing more.
  if (!impl_->give_up) w.final_check();
  w.report();
  std::printf("suite %s, SKU %c: %s, %d errors\n", w.settings.suite.c_str(), w.settings.sku ? 'B' : 'A',
              w.errors ? "FAIL" : "PASS", w.errors);
  std::fflush(stdout);
  return w.errors ? 2 : 1;
}

}  // namespace tb
