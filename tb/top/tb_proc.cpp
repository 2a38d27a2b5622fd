// Network processor model: link framing, messages, key installs, scoreboard
#include "tb_proc.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>

namespace tb {

uint32_t crc32(const uint8_t* data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return ~crc;
}

namespace {

void put16(std::vector<uint8_t>& v, uint32_t x) {
  v.push_back(uint8_t(x >> 8));
  v.push_back(uint8_t(x));
}

void put32(std::vector<uint8_t>& v, uint32_t x) {
  put16(v, x >> 16);
  put16(v, x & 0xFFFF);
}

uint32_t get16(const uint8_t* p) { return uint32_t(p[0]) << 8 | p[1]; }
uint32_t get32(const uint8_t* p) { return get16(p) << 16 | get16(p + 2); }

}  // namespace

// Link

Link::Link(World& world, int index)
    : world_(world), index_(index), rng_(world.settings.seed * 31 + index + 1) {}

int Link::drive(int64_t now, uint8_t& data, bool& dv, bool& er) {
  world_.run_pending(now);
  data = 0;
  dv = er = false;

  // A stopped clock cuts the frame on the wire; after it we resume idle.
  if (now >= stop_from_ && now < stop_until_) {
    if (frame_on_wire_) {
      frame_on_wire_ = false;
      gap_left_ = kGap;
    }
    return 0;
  }

  if (restart_at_ps_ >= 0 && now >= restart_at_ps_) {
    restart_at_ps_ = -1;
    restart_now(now, restart_epoch_);
  }

  const Settings& s = world_.settings;
  double ppm = s.ppm[index_];
  if (s.ppm_sweep > 0) {
    // triangle between -100 and +100 ppm, a different period per link
    double span = 400.0 / s.ppm_sweep * (1.0 + 0.37 * index_);
    double x = std::fmod(double(now) / kUs + span * 0.3 * index_, span) / span;
    ppm = x < 0.5 ? -100 + 400 * x : 300 - 400 * x;
  }
  double period = 8000.0 * (1.0 + ppm * 1e-6) + phase_error_;
  int whole = int(std::lround(period));
  phase_error_ = period - whole;

  if (!frame_on_wire_) {
    if (gap_left_ > 0) {
      gap_left_--;
      return whole;
    }
    if (!build_frame(now)) return whole;
  }
  data = frame_[frame_pos_++];
  dv = true;
  if (frame_pos_ == frame_.size()) {
    frame_on_wire_ = false;
    gap_left_ = kGap;
  }
  return whole;
}

void Link::put_frame(const uint8_t* header, const uint8_t* stream, size_t length,
                     bool restart) {
  const Settings& s = world_.settings;
  std::vector<uint8_t> body;
  for (int i = 0; i < 5; i++) body.push_back(i == 4 ? 0x00 : 0x02);
  body.push_back(uint8_t(index_));
  for (int i = 0; i < 4; i++) body.push_back(i == 0 ? 0x02 : 0x00);
  body.push_back(0x01);
  body.push_back(uint8_t(index_));
  put16(body, kEtherType);
  size_t header_at = body.size();
  body.insert(body.end(), header, header + kLinkHeader);
  body.insert(body.end(), stream, stream + length);
  size_t payload = kLinkHeader + length;
  if (payload < size_t(kMinPayload)) {
    body[header_at + 3] = uint8_t(kMinPayload - payload);
    body.resize(body.size() + kMinPayload - payload, 0);
  }
  uint32_t fcs = crc32(body.data(), body.size());
  for (int i = 0; i < 4; i++) body.push_back(uint8_t(fcs >> (8 * i)));

  last_frame_ps_ = world_.now;
  tx_frames++;
  if (rng_.chance(s.tx_drop)) {
    tx_injected++;
    return;
  }
  if (rng_.chance(s.tx_bad_fcs)) {
    tx_injected++;
    tx_bad_fcs++;
    body.back() ^= 0x40;
  }
  (void)restart;
  frame_.assign(7, 0x55);
  frame_.push_back(0xD5);
  frame_.insert(frame_.end(), body.begin(), body.end());
  frame_pos_ = 0;
  frame_on_wire_ = true;
}

bool Link::build_frame(int64_t now) {
  const Settings& s = world_.settings;
  if (quiet_) return false;
  uint8_t header[kLinkHeader] = {};
  header[1] = epoch_;
  header[2] = peer_epoch_;
  epoch_sent_[epoch_] = true;
  if (peer_accepted_) header[0] |= 2;

  if (restart_copy_ && !in_restart_) {
    restart_copy_ = false;
    world_.note("link %d: late copy of restart frame, epoch %d echo %d", index_, copy_header_[1],
                copy_header_[2]);
    for (int i = 0; i < 3; i++) header[i] = copy_header_[i];
    uint32_t window = window_sent_;
    for (int i = 0; i < 4; i++) header[12 + i] = uint8_t(window >> (24 - 8 * i));
    put_frame(header, nullptr, 0, true);
    return frame_on_wire_;
  }

  if (in_restart_) {
    if (now < next_restart_ps_ || now < restart_hold_until_) return false;
    next_restart_ps_ = now + s.ack_interval_ps;
    header[0] |= 1;
    for (int i = 0; i < 3; i++) copy_header_[i] = header[i];
    uint32_t window = rcv_nxt_ + s.our_window;
    for (int i = 0; i < 4; i++) header[12 + i] = uint8_t(window >> (24 - 8 * i));
    window_sent_ = window;
    put_frame(header, nullptr, 0, true);
    return frame_on_wire_;
  }

  // go back after a timeout
  if (snd_una_ != snd_nxt_ && now - last_ack_move_ > s.retx_timeout_ps) {
    world_.note("link %d: go back from %u to %u", index_, snd_nxt_, snd_una_);
    snd_nxt_ = snd_una_;
    last_ack_move_ = now;
    gobacks++;
  }

  if (inject_.empty()) {
    generate();
  } else if (snd_una_ + uint32_t(txbuf_.size()) == snd_nxt_ &&
             serial_le(snd_nxt_ + uint32_t(inject_.size()), peer_window_)) {
    message(inject_);
    inject_.clear();
    restart_after_frame_ = true;
  }
  uint32_t buffered = snd_una_ + uint32_t(txbuf_.size()) - snd_nxt_;
  uint32_t window = serial_lt(snd_nxt_, peer_window_) ? peer_window_ - snd_nxt_ : 0;
  uint32_t length = std::min<uint32_t>({buffered, window, frame_cap_});
  if (ack_now_) length = 0;
  if (buffered > 0 && window == 0) {
    if (shut_since_ < 0) shut_since_ = now;
    worst_shut_ps = std::max(worst_shut_ps, now - shut_since_);
  } else {
    shut_since_ = -1;
  }

  uint32_t ack = ack_frozen_ ? frozen_ack_ : rcv_nxt_;
  uint32_t our_window = ack + s.our_window;
  bool ack_due = ack_now_ || (ack != ack_sent_ && now - rcv_moved_ps_ >= s.ack_delay_ps) ||
                 now - last_frame_ps_ >= s.ack_interval_ps ||
                 (our_window - window_sent_ >= s.our_window / 2);
  if (length == 0 && !ack_due) return false;
  ack_now_ = false;

  if (length > 0 && snd_una_ == snd_nxt_) last_ack_move_ = now;
  for (int i = 0; i < 4; i++) {
    header[4 + i] = uint8_t(snd_nxt_ >> (24 - 8 * i));
    header[8 + i] = uint8_t(ack >> (24 - 8 * i));
    header[12 + i] = uint8_t(our_window >> (24 - 8 * i));
  }
  std::vector<uint8_t> stream(length);
  size_t start = snd_nxt_ - snd_una_;
  for (uint32_t i = 0; i < length; i++) stream[i] = txbuf_[start + i];
  snd_nxt_ += length;
  if (serial_lt(snd_max_, snd_nxt_)) snd_max_ = snd_nxt_;
  int64_t frame_end = now + int64_t(8 + 14 + std::max<uint32_t>(kLinkHeader + length, kMinPayload) + 4) * 8 * kNs;
  while (!stamps_.empty() && serial_le(stamps_.front().end, snd_nxt_)) {
    Flow& f = world_.flows[size_t(stamps_.front().flow)];
    for (Run& r : f.runs)
      if (!r.key_switch && r.start == stamps_.front().start && r.arrived_ps < 0) {
        r.arrived_ps = frame_end;
        break;
      }
    stamps_.pop_front();
  }
  ack_sent_ = ack;
  if (serial_lt(window_sent_, our_window)) window_sent_ = our_window;
  put_frame(header, stream.data(), length, false);
  if (restart_after_frame_ && length > 0) {
    restart_after_frame_ = false;
    enter_restart(now, "right after a frame");
  }
  return frame_on_wire_;
}

void Link::enter_restart(int64_t now, const char* why) {
  world_.note("link %d: restart (%s)", index_, why);
  in_restart_ = true;
  epoch_ = uint8_t(epoch_ + 1 == world_.settings.epoch_wrap ? 1 : epoch_ + 1);
  shut_since_ = -1;
  snd_una_ = snd_nxt_ = snd_max_ = 0;
  txbuf_.clear();
  stamps_.clear();
  peer_window_ = 0;
  rcv_nxt_ = 0;
  ack_sent_ = 0;
  window_sent_ = 0;
  chunk_.clear();
  next_restart_ps_ = now;
  restarts++;
  world_.on_link_restart(index_);
}

void Link::restart_now(int64_t now, int epoch) {
  quiet_ = false;
  if (epoch >= 0) epoch_ = uint8_t(epoch - 1);
  enter_restart(now, "processor restart");
}

void Link::leave_restart(int64_t now) {
  world_.note("link %d: up, epoch %d, peer epoch %d", index_, epoch_, peer_epoch_);
  in_restart_ = false;
  ups++;
  up_ps = now;
  tx_frames_at_up = tx_frames;
  last_ack_move_ = now;
  last_frame_ps_ = -kUs * 1000;
  world_.on_link_up(index_);
}

void Link::lose_receive(int64_t now, int64_t length) {
  block_receive(now, length);
  enter_restart(now, "our receive side lost");
}

void Link::sample(int64_t now, uint8_t data, bool dv, bool er) {
  world_.run_pending(now);
  bool measured = measure_from > 0 && now >= measure_from && now < measure_until;
  if (measured) {
    rx_cycles++;
    if (dv) rx_busy++;
  }
  if (dv) {
    if (!rx_in_frame_) {
      if (rx_gap_ < kGap && world_.now > world_.grace_until)
        world_.error("link %d: engine frame after a gap of %d bytes", index_, rx_gap_);
      rx_in_frame_ = true;
      rx_frame_.clear();
      rx_error_ = false;
      rx_start_ps_ = now;
    }
    rx_frame_.push_back(data);
    if (er) rx_error_ = true;

    // preamble, SFD, MAC header and link header up to the offset
    if (rx_frame_.size() == 30 && on_header) {
      auto hook = on_header;
      hook(rx_start_ps_, get32(rx_frame_.data() + 26), rx_frame_[22] & 1);
    }
    return;
  }
  if (rx_in_frame_) {
    rx_in_frame_ = false;
    rx_gap_ = 1;
    if (measured) rx_busy += kGap;
    receive_frame(now);
  } else if (rx_gap_ < 1000) {
    rx_gap_++;
  }
}

void Link::receive_frame(int64_t now) {
  const Settings& s = world_.settings;
  const std::vector<uint8_t>& f = rx_frame_;
  bool excused = world_.now <= world_.grace_until;
  auto bad = [&](const char* what) {
    rx_drops++;
    if (excused)
      world_.note("link %d: engine frame dropped (%s) during a reset", index_, what);
    else
      world_.error("link %d: engine sent a bad frame (%s), %zu bytes", index_, what, f.size());
  };

  size_t i = 0;
  while (i < f.size() && f[i] == 0x55) i++;
  if (i != 7 || i >= f.size() || f[i] != 0xD5) return bad("preamble");
  const uint8_t* body = f.data() + i + 1;
  size_t length = f.size() - i - 1;
  if (length < size_t(14 + kMinPayload + 4)) return bad("short");
  uint32_t fcs = crc32(body, length - 4);
  uint32_t got = uint32_t(body[length - 4]) | uint32_t(body[length - 3]) << 8 |
                 uint32_t(body[length - 2]) << 16 | uint32_t(body[length - 1]) << 24;
  if (fcs != got) return bad("FCS");
  if (rx_error_) return bad("RX_ER");
  if (get16(body + 12) != kEtherType) return bad("EtherType");
  static const uint8_t dst[6] = {2, 0, 0, 0, 1, 0}, src[6] = {2, 0, 0, 0, 0, 0};
  if (memcmp(body, dst, 5) || body[5] != index_ || memcmp(body + 6, src, 5) || body[11] != index_)
    world_.error("link %d: wrong MAC addresses", index_);

  const uint8_t* payload = body + 14;
  size_t payload_length = length - 14 - 4;
  const uint8_t* h = payload;
  int pad = h[3];

  EngineFrame header;
  header.start_ps = rx_start_ps_;
  header.wire_bytes = f.size();
  header.restart = h[0] & 1;
  header.echo_valid = h[0] & 2;
  header.epoch = h[1];
  header.echo = h[2];
  header.offset = get32(h + 4);
  header.ack = get32(h + 8);
  header.window = get32(h + 12);
  header.stream = payload_length - kLinkHeader - std::min<size_t>(size_t(pad), 30);
  check_fields(header);
  if (on_frame) {
    auto hook = on_frame;
    hook(header);
  }

  if (now < rx_block_until_) {
    rx_blocked++;
    return;
  }
  if (rng_.chance(s.rx_drop + s.rx_bad_fcs)) {
    rx_injected++;
    if (payload_length - kLinkHeader > size_t(pad)) rx_injected_data++;
    return;
  }

  if (pad && (payload_length != size_t(kMinPayload) || pad > kMinPayload - kLinkHeader))
    world_.error("link %d: padding count %d in a payload of %zu bytes", index_, pad,
                 payload_length);
  if (!pad && payload_length == size_t(kMinPayload) && (h[0] & 1))
    world_.error("link %d: restart frame of minimum size without a padding count", index_);
  size_t stream_length = payload_length - kLinkHeader - std::min<size_t>(pad, 30);
  bool restart = h[0] & 1, echo_valid = h[0] & 2;
  uint8_t epoch = h[1], echo = h[2];
  uint32_t offset = get32(h + 4), ack = get32(h + 8), window = get32(h + 12);
  if (h[0] & ~3u) world_.error("link %d: reserved flag bits %02x", index_, h[0]);
  rx_frames++;

  if (restart && (!peer_accepted_ || epoch != peer_epoch_)) {
    peer_epoch_ = epoch;
    peer_accepted_ = true;
    peer_epochs++;
    rcv_nxt_ = 0;
    ack_sent_ = 0;
    chunk_.clear();
    if (!in_restart_) enter_restart(now, "engine restarted");
  }

  // Any frame that echoes our epoch ends our restart, and is used for
  // nothing else, so its payload and ack come again.
  if (in_restart_ && echo_valid && echo == epoch_) {
    leave_restart(now);
    return;
  }
  if (restart) {
    if (!in_restart_ && serial_lt(peer_window_, window)) peer_window_ = window;
    return;
  }
  if (in_restart_) return;
  if (!peer_accepted_ || epoch != peer_epoch_) {
    rx_drops++;
    world_.note("link %d: frame of stale epoch %d dropped", index_, epoch);
    return;
  }

  // acknowledgement and window
  if (serial_lt(snd_una_, ack)) {
    if (serial_lt(snd_max_, ack)) {
      world_.error("link %d: ack %u beyond the %u bytes sent", index_, ack, snd_max_);
    } else {
      txbuf_.erase(txbuf_.begin(), txbuf_.begin() + (ack - snd_una_));
      snd_una_ = ack;
      if (serial_lt(snd_nxt_, snd_una_)) snd_nxt_ = snd_una_;
      last_ack_move_ = now;
    }
  }
  if (serial_lt(peer_window_, window)) peer_window_ = window;

  if (stream_length == 0) return;
  if (offset != rcv_nxt_) {
    world_.note("link %d: frame at offset %u dropped, expected %u", index_, offset, rcv_nxt_);
    rx_drops++;

    // Bytes we already hold must come again as they were.
    uint32_t behind = rcv_nxt_ - offset;
    if (serial_lt(offset, rcv_nxt_) && behind <= uint32_t(kRingBytes)) {
      repeats++;
      size_t overlap = std::min<size_t>(stream_length, behind);
      for (size_t i = 0; i < overlap; i++) {
        uint8_t first = rx_history_[(offset + i) % rx_history_.size()];
        uint8_t again = payload[kLinkHeader + i];
        if (again != first) {
          world_.error("link %d: frame at offset %u, below our receive offset %u, carries %02x "
                       "at stream byte %u, which came first as %02x", index_, offset, rcv_nxt_,
                       again, offset + uint32_t(i), first);
          break;
        }
      }
      repeat_bytes += overlap;
    }
    return;
  }
  if (serial_lt(window_sent_, offset + uint32_t(stream_length)))
    world_.error("link %d: engine sent up to %u, past our window %u", index_,
                 offset + uint32_t(stream_length), window_sent_);
  for (size_t i = 0; i < stream_length; i++)
    rx_history_[(offset + i) % rx_history_.size()] = payload[kLinkHeader + i];
  rcv_nxt_ += uint32_t(stream_length);
  rcv_moved_ps_ = now;
  if (measure_from > 0 && now >= measure_from && now < measure_until) rx_stream += stream_length;
  receive_stream(offset, payload + kLinkHeader, stream_length);
}

// Every frame carries the fields of one epoch. A restart frame has offset 0
// and no stream, and the ordinary frames of one engine epoch keep their echo
// while their ack and window never move back.
void Link::check_fields(const EngineFrame& e) {
  if (e.echo_valid) last_echo_ = e.echo;
  if (e.restart && (e.offset != 0 || e.stream != 0))
    world_.error("link %d: restart frame of epoch %d at offset %u with %zu stream bytes", index_,
                 e.epoch, e.offset, e.stream);
  if (e.echo_valid && !epoch_sent_[e.echo] && !echo_reported_[e.echo]) {
    echo_reported_[e.echo] = true;
    world_.error("link %d: engine echoes epoch %d, which we never sent (ours is %d)", index_,
                 e.echo, epoch_);
  }

  if (e.epoch != fields_epoch_) {
    fields_epoch_ = e.epoch;
    fields_seen_ = false;
  }
  if (e.restart) return;
  if (!fields_seen_) {
    fields_seen_ = true;
    fields_echo_valid_ = e.echo_valid;
    fields_echo_ = e.echo;
    top_ack_ = e.ack;
    top_window_ = e.window;
    return;
  }
  if (e.echo_valid != fields_echo_valid_ || e.echo != fields_echo_)
    world_.error("link %d: ordinary frame of engine epoch %d echoes %s%d, the earlier ones of "
                 "that epoch %s%d", index_, e.epoch, e.echo_valid ? "" : "invalid ", e.echo,
                 fields_echo_valid_ ? "" : "invalid ", fields_echo_);
  if (serial_lt(e.ack, top_ack_))
    world_.error("link %d: ack moved back from %u to %u within engine epoch %d", index_, top_ack_,
                 e.ack, e.epoch);
  if (serial_lt(e.window, top_window_))
    world_.error("link %d: window moved back from %u to %u within engine epoch %d", index_,
                 top_window_, e.window, e.epoch);
  if (serial_lt(top_ack_, e.ack)) top_ack_ = e.ack;
  if (serial_lt(top_window_, e.window)) top_window_ = e.window;
}

void Link::receive_stream(uint32_t offset, const uint8_t* data, size_t length) {
  for (size_t i = 0; i < length; i++) {
    chunk_.push_back(data[i]);
    int64_t written = ring_written_[(offset + i) % kRingBytes];
    chunk_sealed_ = chunk_.size() == 1 ? written : std::max(chunk_sealed_, written);
    if (chunk_.size() < 9) continue;
    size_t total = 9 + get16(chunk_.data() + 7);
    if (chunk_.size() < total) continue;
    chunks++;
    world_.check_chunk(index_, chunk_, chunk_sealed_);
    chunk_.clear();
  }
}

void Link::message(const std::vector<uint8_t>& bytes) {
  txbuf_.insert(txbuf_.end(), bytes.begin(), bytes.end());
}

void Link::generate() {
  if (flows_.empty()) return;
  if (world_.settings.random_flow) {
    generate_random();
    return;
  }
  for (;;) {
    uint32_t buffered = snd_una_ + uint32_t(txbuf_.size()) - snd_nxt_;
    if (buffered >= uint32_t(2 * kStreamPerFrame)) return;
    bool any = false;
    for (size_t k = 0; k < flows_.size(); k++) {
      Flow& flow = world_.flows[flows_[rr_++ % flows_.size()]];
      if (generate_for(flow)) any = true;
      buffered = snd_una_ + uint32_t(txbuf_.size()) - snd_nxt_;
      if (buffered >= uint32_t(2 * kStreamPerFrame)) return;
    }
    if (!any) return;
  }
}

// Each message goes to a flow drawn at random from those that can send
// one now, so a flow without ring room is passed over.
void Link::generate_random() {
  std::vector<size_t> open;
  for (;;) {
    uint32_t buffered = snd_una_ + uint32_t(txbuf_.size()) - snd_nxt_;
    if (buffered >= uint32_t(2 * kStreamPerFrame)) return;
    open.resize(flows_.size());
    for (size_t k = 0; k < open.size(); k++) open[k] = k;
    bool sent = false;
    while (!open.empty() && !sent) {
      size_t pick = rng_.below(uint32_t(open.size()));
      sent = generate_for(world_.flows[size_t(flows_[open[pick]])]);
      open[pick] = open.back();
      open.pop_back();
    }
    if (!sent) return;
  }
}

// Ring room as the processor counts it. A boundary is passed once a record
// that ends at it has been seen, and we charge a boundary at every resume
// too, which is never less than what the engine counts.
static int ring_room(Flow& f) {
  auto passed = [&](const Boundary& b) {
    if (f.seen_returned > b.at) return true;
    return !b.key_switch && f.seen_returned == b.at && f.seen_last_end == b.at &&
           f.seen_records > b.records_seen;
  };
  f.boundaries.erase(std::remove_if(f.boundaries.begin(), f.boundaries.end(), passed),
                     f.boundaries.end());
  int64_t room = kRingBytes - int64_t(f.generated - f.seen_returned) -
                 int64_t(kBoundaryCharge) * int64_t(f.boundaries.size());
  return int(room);
}

bool Link::generate_for(Flow& f) {
  const Settings& s = world_.settings;
  if (!f.used || f.link != index_) return false;
  if (f.state != Flow::State::Ready && f.state != Flow::State::Running) return false;
  std::vector<uint8_t> m;

  if (f.state == Flow::State::Ready) {
    if (f.held) return false;
    m = {0x05};
    put16(m, f.id);
    put32(m, uint32_t(f.seq >> 32));
    put32(m, uint32_t(f.seq));
    put32(m, f.position);
    if (f.limit_after_resume) {
      f.limit = f.limit_after_resume;
      f.limit_after_resume = 0;
    }
    if (s.limit_resend) {
      m.push_back(0x03);
      put16(m, f.id);
      put16(m, uint32_t(f.limit));
    }
    f.resume_sent_ps = world_.now;
    f.edge = f.position;
    f.seen_position = f.position;
    f.state = Flow::State::Running;
    f.resend_run = 0;
    f.resend_offset = 0;
    if (f.resume_boundary) f.boundaries.push_back({f.returned, f.seen_records});
    message(m);
    return true;
  }

  // window
  uint32_t target = f.seen_position + s.flow_window;
  if (f.window_capped && serial_lt(f.window_cap, target)) target = f.window_cap;
  uint32_t step = std::max<uint32_t>(1, s.flow_window / 4);
  if (f.window_capped && target == f.window_cap) step = 1;
  if (serial_lt(f.edge, target) && target - f.edge >= step) {
    m = {0x02};
    put16(m, f.id);
    put32(m, target);
    f.edge = target;
    message(m);
    return true;
  }

  // what was pending at the restart goes again first
  if (f.resend_run < f.runs.size()) {
    Run& r = f.runs[f.resend_run];
    if (r.key_switch) {
      // The pending install waits until the bytes before the switch are
      // back, so that the engine has certainly taken our RESUME by then.
      f.install_at_switch = r.value;
      f.boundaries.push_back({f.generated, f.seen_records, true});
      m = {0x04};
      put16(m, f.id);
      m.push_back(r.value);
      f.resend_run++;
      message(m);
      return true;
    }
    uint64_t length = std::min<uint64_t>(r.length - f.resend_offset, 4096);
    uint64_t first = r.start + f.resend_offset - f.returned;
    m = {0x01};
    put16(m, f.id);
    put16(m, uint32_t(length));
    m.push_back(r.value);
    for (uint64_t i = 0; i < length; i++) m.push_back(f.bytes[first + i]);
    f.resend_offset += length;
    if (f.resend_offset == r.length) {
      f.resend_run++;
      f.resend_offset = 0;
    }
    message(m);
    return true;
  }

  int room = ring_room(f);
  if (f.switch_request >= 0) {
    if (room < kBoundaryCharge) return false;
    m = {0x04};
    put16(m, f.id);
    m.push_back(uint8_t(f.switch_request));
    f.boundaries.push_back({f.generated, f.seen_records, true});
    Run r;
    r.key_switch = true;
    r.value = uint8_t(f.switch_request);
    r.start = f.generated;
    f.runs.push_back(r);
    f.resend_run = f.runs.size();
    f.switch_request = -1;
    message(m);
    return true;
  }

  if (f.budget == 0) return false;
  bool heavy = f.id < s.heavy_flows;
  if (s.heavy_flows && !heavy && !rng_.chance(s.light_chance)) return false;
  // A big span is drawn log-uniform and goes out in messages of at most
  // 4,096 bytes, all of its content type.
  if (s.big_spans && f.span_left == 0)
    f.span_left = uint64_t(std::lround(std::exp(double(rng_.next() >> 11) * 0x1.0p-53 *
                                                std::log(16384.0))));
  int ctype = f.ctype;
  bool fresh = !s.big_spans || f.last_ctype < 0 || f.span_fresh;
  if (fresh && rng_.chance(s.ctype_change)) ctype = ctype == 0x17 ? 0x16 : 0x17;
  if (s.ctype_spread) ctype = 20 + int(rng_.below(uint32_t(s.ctype_spread)));
  bool boundary = f.last_ctype >= 0 && ctype != f.last_ctype;
  int limit = room - (boundary ? kBoundaryCharge : 0);
  int fixed = s.link_span[index_];
  int length = s.big_spans ? int(std::min<uint64_t>(f.span_left, 4096))
               : heavy     ? rng_.range(1024, 4096)
               : fixed     ? fixed
                           : rng_.range(s.span_min, s.span_max);
  length = int(std::min<uint64_t>({uint64_t(length), 4096, f.budget}));
  int whole = length;
  if (length > limit) length = limit;
  int least = heavy ? 1024 : s.big_spans ? std::min(whole, 1024) : fixed ? fixed : s.span_min;
  if (length < 1 || (length < least && uint64_t(length) < f.budget)) return false;
  if (s.big_spans) {
    f.span_left -= uint64_t(length);
    f.span_fresh = f.span_left == 0;
  }

  if (boundary) f.boundaries.push_back({f.generated, f.seen_records});
  m = {0x01};
  put16(m, f.id);
  put16(m, uint32_t(length));
  m.push_back(uint8_t(ctype));
  for (int i = 0; i < length; i++) {
    uint8_t b = uint8_t(rng_.next() >> 24);
    m.push_back(b);
    f.bytes.push_back(b);
  }
  Run r;
  r.value = uint8_t(ctype);
  r.start = f.generated;
  r.length = uint64_t(length);
  f.runs.push_back(r);
  stamps_.push_back({snd_una_ + uint32_t(txbuf_.size() + m.size()), f.id, r.start});
  f.resend_run = f.runs.size();
  f.generated += uint64_t(length);
  f.budget -= uint64_t(length);
  f.ctype = ctype;
  f.last_ctype = ctype;
  message(m);
  return true;
}

// World

World::World(const Settings& s) : settings(s), rng(s.seed) {
  flows.resize(size_t(s.flow_count));
  for (int i = 0; i < s.flow_count; i++) {
    flows[size_t(i)].id = i;
    flows[size_t(i)].link = i < kLinks * s.link_block ? i / s.link_block : i % kLinks;
  }
  for (int l = 0; l < kLinks; l++) links.emplace_back(*this, l);
}

void World::error(const char* format, ...) {
  errors++;
  if (errors > 40) return;
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("[%10.3f us] ERROR: %s\n", double(now) / kUs, text);
  std::fflush(stdout);
}

void World::note(const char* format, ...) {
  if (!settings.verbose) return;
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("[%10.3f us] %s\n", double(now) / kUs, text);
}

void World::run_pending(int64_t time) {
  if (time > now) now = time;
  while (!pending.empty() && pending.begin()->first <= now) {
    auto action = std::move(pending.begin()->second);
    pending.erase(pending.begin());
    action();
  }
}

tlsr::Suite World::pick_suite(int flow) const {
  int mask = settings.suites_mask ? settings.suites_mask : (settings.sku ? 7 : 3);
  std::vector<tlsr::Suite> list;
  if (mask & 1) list.push_back(tlsr::Suite::Aes128Gcm);
  if (mask & 2) list.push_back(tlsr::Suite::Aes256Gcm);
  if (mask & 4) list.push_back(tlsr::Suite::Chacha20Poly1305);
  return list[size_t(flow / kLinks) % list.size()];
}

tlsr::Key World::make_key(int flow, int serial, tlsr::Suite suite) {
  Rng r(settings.seed * 1000003ull + uint64_t(flow) * 7919 + uint64_t(serial));
  tlsr::Key k;
  k.suite = suite;
  for (auto& b : k.key) b = uint8_t(r.next() >> 32);
  for (auto& b : k.iv) b = uint8_t(r.next() >> 32);
  return k;
}

// Install a key through the register port. The scoreboard takes the key
// only when the engine answers ACTIVE or PENDING.
QspiOp& World::install(int flow, int gen, int expect, std::function<void(int)> done,
                       bool new_key, bool front) {
  Flow& f = flows[size_t(flow)];
  QspiOp op;
  op.kind = QspiKind::Install;
  op.flow = flow;
  op.gen = gen;
  op.expect = expect;
  op.link = f.link;
  if (!new_key && gen == f.gen && f.active_valid) {
    op.key = f.active;
  } else if (!new_key && f.key_valid[gen]) {
    op.key = f.keys[gen];
  } else {
    tlsr::Suite suite = f.active_valid ? f.active.suite : pick_suite(flow);
    op.key = make_key(flow, ++f.key_serial, suite);
  }
  op.install_done = std::move(done);
  if (!front) {
    qspi.push_back(op);
    return qspi.back();
  }
  // An install whose words have gone out polls until it is done. A write
  // to INSTALL in between would be ignored, and we would take the earlier
  // install's answer for ours.
  auto at = qspi.begin();
  if (at != qspi.end() && (qspi_in_flight || (at->kind == QspiKind::Install && at->phase == 1)))
    ++at;
  return *qspi.insert(at, op);
}

void World::on_link_restart(int link) {
  for (Flow& f : flows) {
    if (!f.used || f.link != link) continue;
    // A switch whose bytes before it have all come back is in force now.
    while (!f.runs.empty() && f.runs.front().key_switch) {
      f.take_switch(f.runs.front().value);
      resent_switches++;
      f.runs.pop_front();
    }
    for (Run& r : f.runs) r.resent = true;
    f.install_at_switch = -1;
    f.state = Flow::State::Installing;
    f.resend_run = 0;
    f.resend_offset = 0;
  }
}

// The keys in force go in only once we have left restart, because the
// engine has then taken our epoch and its flows are idle.
void World::on_link_up(int link) {
  for (Flow& f : flows)
    if (f.used && f.link == link && f.state == Flow::State::Installing && !f.held)
      install_in_force(f.id);
}

// An install in force that an earlier restart queued and that has not
// started yet gives way to this one. Otherwise the two would land one after
// the other, and the second on a flow that had already resumed.
void World::install_in_force(int flow) {
  for (size_t i = qspi_in_flight ? 1 : 0; i < qspi.size(); i++)
    if (qspi[i].kind == QspiKind::Install && qspi[i].in_force && qspi[i].flow == flow &&
        qspi[i].phase == 0) {
      qspi.erase(qspi.begin() + long(i));
      break;
    }
  install(flow, flows[size_t(flow)].gen, 0, [this, flow](int code) {
    Flow& g = flows[size_t(flow)];
    if (code == 0 && g.state == Flow::State::Installing) g.state = Flow::State::Ready;
  });
  qspi.back().in_force = true;
}

// A key update is installed only once FLOW_STATUS shows the flow running.
// The read and the install can still straddle a link loss, and then the
// install answers ACTIVE, which we take as the restart under way.
void World::install_update(int flow, int gen, int expect, std::function<void(int)> done,
                           bool new_key, bool urgent) {
  QspiOp op;
  op.kind = QspiKind::Read;
  op.address = 0x10000 + 0x10 * uint32_t(flow);
  op.done = [this, flow, gen, expect, done, new_key, urgent](const std::vector<uint32_t>& v) {
    if ((v[0] & 3) != 2) {
      note("flow %d: FLOW_STATUS %08x, update install waits for running", flow, v[0]);
      later(5 * kUs, [this, flow, gen, expect, done, new_key, urgent] {
        install_update(flow, gen, expect, done, new_key, urgent);
      });
      return;
    }
    QspiOp& update = install(flow, gen, expect, done, new_key, true);
    update.update = true;
    update.restarts_before = links[size_t(flows[size_t(flow)].link)].restarts;
  };
  if (urgent)
    qspi_urgent(op);
  else
    qspi.push_back(op);
}

void World::use_flow(int flow) {
  Flow& f = flows[size_t(flow)];
  if (f.used) return;
  f.used = true;
  links[size_t(f.link)].flows_.push_back(flow);
}

void World::qspi_write(uint32_t address, std::vector<uint32_t> words) {
  QspiOp op;
  op.kind = QspiKind::Write;
  op.address = address;
  op.words = std::move(words);
  qspi.push_back(op);
}

void World::qspi_read(uint32_t address, int count,
                      std::function<void(const std::vector<uint32_t>&)> done) {
  QspiOp op;
  op.kind = QspiKind::Read;
  op.address = address;
  op.count = count;
  op.done = std::move(done);
  qspi.push_back(op);
}

void World::qspi_urgent(QspiOp op) {
  op.urgent = true;
  qspi.insert(qspi.begin() + (qspi_in_flight ? 1 : 0), std::move(op));
}

int World::qspi_next(uint32_t& address, std::vector<uint32_t>& words, int& count) {
  if (!qspi_ready || qspi.empty()) return 0;
  qspi_in_flight = true;
  QspiOp& op = qspi.front();
  switch (op.kind) {
    case QspiKind::Write:
      address = op.address;
      words = op.words;
      return 1;
    case QspiKind::Read:
      address = op.address;
      count = op.count;
      return 2;
    case QspiKind::Install:
      if (op.phase == 0) {
        address = 0x1000;
        words.clear();
        for (int i = 0; i < 8; i++) words.push_back(get32(op.key.key.data() + 4 * i));
        for (int i = 0; i < 3; i++) words.push_back(get32(op.key.iv.data() + 4 * i));
        words.push_back(0);
        words.push_back(uint32_t(op.flow) | uint32_t(op.link) << 12 |
                        uint32_t(op.key.suite) << 16 | uint32_t(op.gen) << 20);
        return 1;
      }
      address = 0x1034;
      count = 1;
      op.started_ps = now;
      return 2;
  }
  return 0;
}

void World::qspi_finished(const std::vector<uint32_t>& read_words) {
  qspi_in_flight = false;
  if (qspi.empty()) return;
  QspiOp& op = qspi.front();

  // urgent operations that came in during the access go ahead of the polls
  auto let_urgent_pass = [this] {
    auto end = qspi.begin() + 1;
    while (end != qspi.end() && end->urgent) ++end;
    std::rotate(qspi.begin(), qspi.begin() + 1, end);
  };

  if (op.kind == QspiKind::Install) {
    if (op.phase == 0) {
      op.phase = 1;
      Flow& f = flows[size_t(op.flow)];
      f.written[op.gen] = op.key;
      f.written_valid[op.gen] = true;
      let_urgent_pass();
      return;
    }
    uint32_t status = read_words.empty() ? 0x80000000u : read_words[0];
    if (status & 0x80000000u) {
      if (++op.polls > 2000) {
        error("install of flow %d: INSTALL_STATUS still busy after %d reads", op.flow, op.polls);
      } else {
        let_urgent_pass();
        return;
      }
    }
    int code = int(status & 0xF);
    note("install of flow %d generation %d: status %d after %d reads%s", op.flow, op.gen, code,
         op.polls + 1, op.update ? ", an update" : "");
    Flow& g = flows[size_t(op.flow)];
    if (g.preps_out > 0 && g.prep_out_since < op.started_ps)
      error("flow %d: INSTALL_STATUS reads not busy while its key preparation is in an engine",
            op.flow);
    const Link& bound = links[size_t(g.link)];
    bool lost = bound.restarts != op.restarts_before || bound.in_restart();
    if (op.update && code == 0 && lost) {
      note("flow %d: update install answered ACTIVE, the link restarted meanwhile", op.flow);
    } else if (op.expect >= 0 && code != op.expect)
      error("install of flow %d generation %d: status %d, expected %d", op.flow, op.gen, code,
            op.expect);
    Flow& f = flows[size_t(op.flow)];
    f.written_valid[op.gen] = false;
    if (code == 0 || code == 1) {
      f.keys[op.gen] = op.key;
      f.key_valid[op.gen] = true;
      // An update that landed on an idle flow is not in force; we install
      // the key in force again before RESUME.
      if (code == 0 && !op.update) {
        f.gen = op.gen;
        f.active = op.key;
        f.active_valid = true;
      }
      installs_done++;
    } else {
      installs_refused++;
    }
    auto done = std::move(op.install_done);
    qspi.pop_front();
    if (done) done(code);
    return;
  }
  auto done = std::move(op.done);
  qspi.pop_front();
  if (done) done(read_words);
}

// Scoreboard

void World::check_chunk(int link, const std::vector<uint8_t>& chunk, int64_t sealed_ps) {
  records_checked++;
  if (sealed_ps >= 0) seal_times_seen++;
  if (chunk.size() < 9 + 18) {
    error("link %d: chunk of %zu bytes is too short", link, chunk.size());
    return;
  }
  int id = int(get16(chunk.data()));
  if (id >= settings.flow_count || !flows[size_t(id)].used) {
    error("link %d: chunk for flow %d, which is not in use", link, id);
    return;
  }
  Flow& f = flows[size_t(id)];
  if (f.link != link) error("flow %d: chunk on link %d, flow is bound to link %d", id, link, f.link);
  if (chunk[4] != 0x17 || chunk[5] != 0x03 || chunk[6] != 0x03)
    error("flow %d: bad record header %02x %02x %02x", id, chunk[4], chunk[5], chunk[6]);
  size_t length = get16(chunk.data() + 7) - 17;

  while (!f.runs.empty() && f.runs.front().key_switch) {
    f.take_switch(f.runs.front().value);
    if (f.runs.front().resent) resent_switches++;
    f.runs.pop_front();
    if (f.resend_run > 0) f.resend_run--;
  }
  size_t available = 0;
  for (const Run& r : f.runs) {
    if (r.key_switch || r.value != f.runs.front().value) break;
    available += r.length;
  }
  if (length < 1 || length > available) {
    error("flow %d: record of %zu bytes, but only %zu bytes before the next boundary (seq %llu)",
          id, length, available, (unsigned long long)f.seq);
    return;
  }
  if (int(length) > f.record_max())
    error("flow %d: record of %zu bytes exceeds record_max %d", id, length, f.record_max());
  uint32_t end = f.position + uint32_t(length) + 22;
  if (!serial_le(end, f.edge))
    error("flow %d: record ends at window position %u, past the window edge %u", id, end, f.edge);
  if (!f.active_valid) {
    error("flow %d: record under generation %d, which was never installed", id, f.gen);
    return;
  }

  uint8_t ctype = f.runs.front().value;
  std::vector<uint8_t> content(f.bytes.begin(), f.bytes.begin() + long(length));
  std::vector<uint8_t> expected =
      tlsr::seal_chunk(f.active, uint16_t(id), f.seq, ctype, content.data(), length);
  if (expected != chunk) {
    size_t at = 0;
    while (at < chunk.size() && at < expected.size() && chunk[at] == expected[at]) at++;
    if (settings.verbose) {
      std::printf("flow %d expected suite %d key ", id, int(f.active.suite));
      for (auto b : f.active.key) std::printf("%02x", b);
      std::printf(" iv ");
      for (auto b : f.active.iv) std::printf("%02x", b);
      std::printf("\n");
    }
    error("flow %d: record seq %llu, %zu bytes, type %02x, generation %d differs at byte %zu "
          "(got %02x, expected %02x)",
          id, (unsigned long long)f.seq, length, ctype, f.gen, at,
          at < chunk.size() ? chunk[at] : 0, at < expected.size() ? expected[at] : 0);

    // Tell a wrong key or nonce from wrong plaintext by opening the record.
    std::vector<uint8_t> inner;
    uint64_t their_seq = (f.seq & ~0xFFFFull) | get16(chunk.data() + 2);
    if (!tlsr::open_record(f.active, f.seq, chunk.data() + 4, chunk.size() - 4, inner)) {
      bool other = their_seq != f.seq &&
                   tlsr::open_record(f.active, their_seq, chunk.data() + 4,
                                     chunk.size() - 4, inner);
      error("flow %d: record seq %llu does not open under the expected key and sequence number%s",
            id, (unsigned long long)f.seq,
            other ? ", but opens with the sequence number in its chunk header" : "");
    } else {
      size_t bad = 0;
      while (bad < length && inner[bad] == content[bad]) bad++;
      error("flow %d: record seq %llu opens, content differs from byte %zu on (got %02x, "
            "expected %02x), inner type %02x",
            id, (unsigned long long)f.seq, bad, bad < inner.size() ? inner[bad] : 0,
            bad < length ? content[bad] : 0, inner.empty() ? 0 : inner.back());
    }
  }

  // consume
  if (f.runs.front().resent) resealed_records++;
  size_t left = length;
  while (left > 0) {
    Run& r = f.runs.front();
    size_t take = std::min<size_t>(left, r.length);
    if (!r.resent && r.arrived_ps >= 0) {
      f.worst_wait_ps = std::max(f.worst_wait_ps, now - r.arrived_ps);
      worst_wait_ps = std::max(worst_wait_ps, now - r.arrived_ps);
      if (sealed_ps >= 0) {
        int64_t wait = sealed_ps - r.arrived_ps;
        worst_seal_wait_ps = std::max(worst_seal_wait_ps, wait);
        f.worst_seal_ps = std::max(f.worst_seal_ps, wait);
        Link& l = links[size_t(link)];
        if (wait > l.worst_seal_ps) {
          l.worst_seal_ps = wait;
          l.worst_seal_at_ps = sealed_ps;
          l.worst_seal_flow = id;
        }
        if (wait > kFlushBound) f.late_bytes += take;
        if (wait > settings.late_margin_ps) f.late_margin_bytes += take;
      }
    }
    r.length -= take;
    r.start += take;
    left -= take;
    if (r.length == 0) {
      f.runs.pop_front();
      if (f.resend_run > 0) f.resend_run--;
    }
  }
  f.bytes.erase(f.bytes.begin(), f.bytes.begin() + long(length));
  if (f.install_at_switch >= 0 && !f.runs.empty() && f.runs.front().key_switch) {
    install_update(id, f.install_at_switch, 1, nullptr, false);
    f.install_at_switch = -1;
  }
  f.seq++;
  f.position = end;
  f.returned += length;
  f.records++;
  bytes_checked += length;
  Link& carrier = links[size_t(link)];
  if (carrier.in_window(now)) {
    if (f.id < settings.heavy_flows)
      carrier.heavy_bytes += chunk.size();
    else
      carrier.light_bytes += chunk.size();
  }

  uint64_t returned = f.returned;
  later(settings.reaction_ps, [this, id, returned, end]() {
    Flow& g = flows[size_t(id)];
    g.seen_returned = std::max(g.seen_returned, returned);
    g.seen_last_end = returned;
    g.seen_records++;
    g.seen_position = end;
  });
}

// Engine jobs and results

void World::job(int slot, int flow, int link, bool prep, int epoch, int link_epoch, int length) {
  jobs++;
  if (flow < 0 || flow >= settings.flow_count || link < 0 || link >= kLinks) {
    error("slot %d: job for flow %d on link %d", slot, flow, link);
    return;
  }
  Flow& f = flows[size_t(flow)];
  note("slot %d: %s job for flow %d, %d bytes, epoch %d", slot, prep ? "key preparation" : "record",
       flow, length, epoch);
  if (!prep) {
    jobs_out[link]++;
    f.records_out++;
  }
  if (prep) {
    preps++;
    f.preps++;
    if (f.preps_out++ == 0) f.prep_out_since = now;
  } else if (epoch != link_epoch) {
    stale_jobs++;
  } else if (f.used && epoch_moved_ps[link] >= 0 && f.resume_sent_ps < epoch_moved_ps[link]) {
    // The row has not seen a RESUME since the loss, so the job must carry
    // the old epoch and be dropped.
    error("slot %d: job for flow %d carries the new epoch %d of link %d, but the flow has had no "
          "RESUME since the loss", slot, flow, epoch, link);
  }
  if (on_job) on_job(slot, flow, prep, length);
}

void World::results(int count) {
  if (count > 1) multi_results++;
  worst_results = std::max<uint64_t>(worst_results, uint64_t(count));
}

void World::result(int slot, int flow, bool prep, int epoch) {
  if (flow < 0 || flow >= settings.flow_count) return;
  if (stalling) stall_results++;
  note("slot %d: %s result for flow %d, epoch %d", slot, prep ? "key preparation" : "record", flow,
       epoch);
  // a walk takes up to two cycles of 6.4 ns a flow
  int64_t walk_ps = 2 * int64_t(settings.flow_count) * 6400;
  for (int l = 0; l < kLinks; l++)
    if (down_rise_ps[l] >= 0 && now - down_rise_ps[l] <= walk_ps) {
      results_in_walk++;
      if (flows[size_t(flow)].link != l) walk_results_other++;
    }
  if (!prep) {
    int& out = jobs_out[flows[size_t(flow)].link];
    if (out > 0) out--;
    if (flows[size_t(flow)].records_out > 0) flows[size_t(flow)].records_out--;
    if (epoch != engine_epoch[flows[size_t(flow)].link]) stale_results++;
    return;
  }
  Flow& f = flows[size_t(flow)];
  if (f.preps_out > 0 && --f.preps_out == 0) f.prep_out_since = -1;
  f.prep_returned_ps = now;
}

// A prep that a slot held when its reset ended will never come back.
void World::slots_reset() {
  for (Flow& f : flows) {
    preps_lost += f.preps_out;
    f.preps_out = 0;
    f.prep_out_since = -1;
  }
}

void World::stall_changed(bool on) {
  note("flow-state pipeline %s", on ? "stalled" : "released");
  stalling = on;
  if (on) stalls++;
}

void World::stall_engine(int slot, int held, int deepest) {
  stall_held_most[slot] = std::max(stall_held_most[slot], held);
  stall_queue_most[slot] = std::max(stall_queue_most[slot], deepest);
}

// A result taken while the walk runs may be of a flow the walk has not
// reached yet, whose row still shows it running in the old epoch.
void World::walk_take(int flow, int link, int walk_link, int walk_flow, bool between_steps) {
  if (walk_counts.empty() || flow < 0 || flow >= settings.flow_count) return;
  WalkCounts& c = walk_counts.back();
  if (link == walk_link) {
    if (between_steps) c.own_between++;
    if (flow >= walk_flow) c.own_ahead++;
  } else if (between_steps) {
    c.other_between++;
  }
}

void World::walk_judge(int flow, int link, int walk_link, bool stale, bool running, bool applied) {
  if (walk_counts.empty() || flow < 0 || flow >= settings.flow_count) return;
  WalkCounts& c = walk_counts.back();
  if (settings.fault == "walk_epoch") stale = !stale;
  if (stale) {
    if (applied)
      error("flow %d: a record result of an old epoch of link %d was applied during the release "
            "walk of link %d", flow, link, walk_link);
    if (link == walk_link) (running ? c.stale_running : c.stale_idle)++;
  } else if (running) {
    if (!applied)
      error("flow %d: a record result of the current epoch of link %d was dropped during the "
            "release walk of link %d", flow, link, walk_link);
    c.current++;
  }
}

void World::walk_edge(int link, bool start) {
  if (link < 0 || link >= kLinks) return;
  note("link %d: release walk %s", link, start ? "starts" : "ends");
  (start ? walk_start_ps : walk_end_ps)[link] = now;
}

void World::link_down_changed(int link, int level) {
  note("link %d: link_down %s, %d record jobs in engines", link, level ? "raised" : "released",
       jobs_out[link]);
  // the rises while the links first come up are left out
  if (level && jobs > 0) {
    down_rise_ps[link] = now;
    jobs_at_loss.push_back(jobs_out[link]);
    walk_counts.emplace_back();
    jobs_out[link] = 0;
  }
}

int World::flow_class(int flow) const {
  const Flow& f = flows[size_t(flow)];
  if (!f.used) return -1;
  tlsr::Suite suite = f.active_valid ? f.active.suite : pick_suite(flow);
  return suite == tlsr::Suite::Chacha20Poly1305 ? 1 : 0;
}

// Largest chunk the flow's next record can need. When every span changes
// the content type, a record is no longer than a span.
int World::chunk_bound(int flow) const {
  const Flow& f = flows[size_t(flow)];
  int content = f.record_max();
  if (settings.ctype_change >= 1.0 && !settings.big_spans && f.id >= settings.heavy_flows)
    content = std::min(content, settings.span_max);
  return content + 26;
}

void World::epoch_moved(int link, int epoch) {
  note("link %d: engine epoch now %d", link, epoch);
  epoch_moved_ps[link] = now;
  epoch_moves[link]++;
  engine_epoch[link] = epoch;
}

bool World::drained() const {
  if (!qspi.empty()) return false;
  for (const Flow& f : flows) {
    if (!f.used) continue;
    if (f.budget || f.switch_request >= 0 || !f.bytes.empty()) return false;
    if (f.state != Flow::State::Running) return false;
  }
  return true;
}

void World::final_check() {
  for (const Flow& f : flows) {
    if (!f.used) continue;
    if (!f.bytes.empty())
      error("flow %d: %zu bytes sent and never returned sealed, first at stream byte %llu", f.id,
            f.bytes.size(), (unsigned long long)f.returned);
    if (f.budget) error("flow %d: %llu bytes were never sent", f.id, (unsigned long long)f.budget);
  }
  if (!qspi.empty()) error("%zu register port operations never finished", qspi.size());
}

void World::report() {
  for (const Link& l : links) {
    std::printf("link %d: %llu frames sent (%llu injected errors), %llu received (%llu "
                "injected drops), %llu dropped, %llu go-backs, %llu restarts, %llu chunks",
                l.index_, (unsigned long long)l.tx_frames, (unsigned long long)l.tx_injected,
                (unsigned long long)l.rx_frames, (unsigned long long)l.rx_injected,
                (unsigned long long)l.rx_drops, (unsigned long long)l.gobacks,
                (unsigned long long)l.restarts, (unsigned long long)l.chunks);
    if (l.rx_cycles)
      std::printf(", transmit utilization %.1f %%", 100.0 * double(l.rx_busy) / double(l.rx_cycles));
    std::printf("\n");
  }
  std::printf("scoreboard: %llu records, %llu content bytes checked, worst byte wait %.1f us "
              "to sealing and %.1f us to its return, %d installs, %d refused\n",
              (unsigned long long)records_checked, (unsigned long long)bytes_checked,
              double(worst_seal_wait_ps) / kUs, double(worst_wait_ps) / kUs, installs_done,
              installs_refused);
}

}  // namespace tb
