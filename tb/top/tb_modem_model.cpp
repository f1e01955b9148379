// Modem testbench model side
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_syms.h"

#include "modem/chain.hpp"
#include "upsets.hpp"

using namespace modem;

namespace {

constexpr int carriers = 4;
constexpr int inputs = 4;
int telemetry_rows = 8;
std::array<int, carriers> carrier_rows = {8, 8, 8, 10};
constexpr std::array<double, 2> transmit_hz = {-5e6, 4e6};
constexpr int bad_crc_every = 7;
constexpr uint64_t burst_words = 800;  // 25 us, 50 symbols at 2 Msym/s
constexpr uint64_t loop_hz = 90;  // cycles per microsecond
constexpr int ddc_line_outputs = 12;
constexpr double tc_bits_per_us = 10.0;

// Options from the plusargs
struct Options {
    std::string plant;
    uint64_t seed = 1;
    double ebn0_db = 20.0;
    double fade_db = 0.0;
    bool dead = false;
    bool handover = false;
    bool port_reference = false;
};

// Modes and rates of the carriers and modulators
struct ModeOptions {
    std::array<Waveform, 4> receive = {Waveform::dqpsk, Waveform::dqpsk, Waveform::dqpsk, Waveform::dqpsk};
    unsigned receive_rate = 0;
    std::array<unsigned, 2> transmit = {0, 0};
    std::array<unsigned, 2> transmit_rate = {0, 0};
    int chips = 8;
    uint32_t code = 0xB2;
};

ModeOptions modes;

// One DQPSK carrier at 0 Hz on both antennas, at the levels that a far
// transmitter's GAIN register gives, with white noise in LSB on every rail
struct SingleCarrier {
    bool on = false;
    int rows = 4;
    std::array<double, 2> gain = {900.0, 900.0};
    double delay = 0.0;
    double offset_hz = 0.0;
    double noise_lsb = 10.0;
};

SingleCarrier single;
int single_given = 0;
std::mt19937_64 event_random;

Options options;
int passed = 0;
int failed = 0;
uint64_t loop_cycles = 0;

double now_us() { return static_cast<double>(loop_cycles) / loop_hz; }

void check(bool ok, const std::string& what) {
    if (ok) {
        ++passed;
        std::printf("tb_modem: ok   %s\n", what.c_str());
    } else {
        ++failed;
        std::printf("tb_modem: FAIL %s\n", what.c_str());
    }
}

// Count one kind of mismatch, printing the first few
struct Tally {
    std::string name;
    long matched = 0;
    long mismatched = 0;

    void add(bool ok, const std::string& detail) {
        if (ok) {
            ++matched;
            return;
        }
        ++mismatched;
        if (mismatched <= 5) std::printf("tb_modem: at %.1f us %s mismatch: %s\n", now_us(), name.c_str(), detail.c_str());
    }
};

uint32_t vec_bits(const svBitVecVal* vector, int first, int count) {
    uint64_t value = 0;
    for (int b = 0; b < count; ++b) {
        const int at = first + b;
        value |= static_cast<uint64_t>((vector[at / 32] >> (at % 32)) & 1u) << b;
    }
    return static_cast<uint32_t>(value);
}

int64_t sign_extend(uint64_t value, int width) {
    const uint64_t sign = uint64_t(1) << (width - 1);
    value &= (sign << 1) - 1;
    return static_cast<int64_t>(value ^ sign) - static_cast<int64_t>(sign);
}

std::string hex_words(const std::vector<uint16_t>& words) {
    std::string text;
    char buffer[8];
    for (size_t w = 0; w < words.size() && w < 10; ++w) {
        std::snprintf(buffer, sizeof buffer, "%04x ", words[w]);
        text += buffer;
    }
    return text;
}

CarrierConfig carrier_setting(int c) {
    CarrierConfig carrier = carrier_for(modes.receive[c], carriers);
    carrier.rate_code = modes.receive_rate;
    carrier.chips = modes.chips;
    carrier.code = modes.code;

    // the despread sum grows with the code, one soft shift step per doubling above 8 chips
    if (carrier.mode == Waveform::dsdqpsk)
        for (int length = 16; length < 64 && length / 2 < carrier.chips; length *= 2) ++carrier.soft_shift;
    carrier.rows = carrier_rows[c];
    carrier.carrier_hz = single.on ? 0.0 : composite_carriers[c];
    carrier.prbs = false;

    // the handover station sends at 125 ksym/s
    if (options.handover && c == 2) carrier.rate_code = 4;
    return carrier;
}

// The single carrier's transmitter and its two paths. Word n on the pins
// carries modulator tick n on antenna 0, whose path has no delay, so the
// frame on the air at a word is the last one the modulator took by that tick.
class SingleSource {
public:
    explicit SingleSource(const CarrierConfig& carrier)
        : modulator_(modulator_config(carrier)),
          path_{Resampler(1.0, 0.0), Resampler(1.0, single.delay)},
          noise_(options.seed * 1009 + 17) {}

    Modulator<Fixed>& modulator() { return modulator_; }

    uint64_t next() {
        while (!path_[0].ready() || !path_[1].ready()) {
            const Complex sample = modulator_.next();
            if (modulator_.frames().size() > starts_.size()) starts_.push_back(ticks_);
            ++ticks_;
            for (Resampler& path : path_) path.push(sample);
        }
        const double cycles = single.offset_hz * static_cast<double>(words_) / sample_rate;
        const Complex rotation = std::polar(1.0, 2.0 * pi * (cycles - std::floor(cycles)));
        const double sigma = single.noise_lsb / 2048.0;
        std::array<Complex, 2> antenna;
        for (int a = 0; a < 2; ++a) {
            const Complex signal = path_[a].pull() * rotation * (single.gain[a] / 2048.0);
            const double noise_i = sigma * noise_.normal();
            antenna[a] = (silent_[a] ? Complex(0.0, 0.0) : signal) + Complex(noise_i, sigma * noise_.normal());
        }
        ++words_;
        return sample_word(antenna[0], antenna[1]);
    }

    void silence(int antenna) { silent_[antenna] = true; }
    uint64_t words() const { return words_; }

    // frame taken by the modulator at or before a tick, -1 before the first
    long frame_at(uint64_t tick) const {
        return static_cast<long>(std::upper_bound(starts_.begin(), starts_.end(), tick) - starts_.begin()) - 1;
    }

    // first tick of a frame, or -1 if the modulator has not taken it
    int64_t start(long frame) const {
        return frame >= 0 && frame < static_cast<long>(starts_.size()) ? static_cast<int64_t>(starts_[frame]) : -1;
    }

private:
    Modulator<Fixed> modulator_;
    std::array<Resampler, 2> path_;
    Gaussian noise_;
    std::array<bool, 2> silent_{};
    std::vector<uint64_t> starts_;
    uint64_t ticks_ = 0;
    uint64_t words_ = 0;
};

// Ground transmitters and the channel to both antennas
struct SentFrame {
    int carrier = 0;
    long number = 0;
    bool bad = false;
    bool command = false;
    double queued_us = 0.0;
};

class Ground {
public:
    Ground() {
        for (int c = 0; c < carriers; ++c) settings_[c] = carrier_setting(c);
        for (int c = 0; c < carriers; ++c) random_[c].seed(options.seed * 77 + c);
        if (single.on) {
            single_ = std::make_unique<SingleSource>(settings_[0]);
            return;
        }
        ChannelConfig channel = CompositeSource<Fixed>::default_channel(settings_, options.ebn0_db, options.seed);
        const std::array<double, carriers> offset_hz = {2100.0, -1700.0, 900.0, -2600.0};
        const std::array<double, carriers> drift = {300.0, -200.0, 150.0, -400.0};
        const std::array<double, carriers> ppm = {35.0, -25.0, 15.0, -45.0};
        for (int c = 0; c < carriers; ++c) {
            TransmitterConfig& tx = channel.transmitters[c];
            tx.carrier_offset_hz = offset_hz[c];
            tx.drift_hz_per_s = drift[c];
            tx.rate_offset_ppm = ppm[c];
            tx.path[0].delay = 0.3 * c;
            tx.path[1].delay = 0.3 * c + 0.85;
            tx.path[1].gain_db = options.fade_db > 0.0 ? -options.fade_db : -2.0 - c;
            tx.path[1].dead = options.dead;
            tx.path[1].phase_deg = 40.0 + 70.0 * c;
        }
        source_ = std::make_unique<CompositeSource<Fixed>>(settings_, channel);
    }

    uint64_t next_word() {
        uint64_t word = 0;
        if (single_) {
            while (single_->modulator().queued() < 1) queue_frame(0);
            word = single_->next();
        } else {
            for (int c = 0; c < carriers; ++c)
                while (source_->modulator(c).queued() < 1) queue_frame(c);
            Complex antenna0, antenna1;
            source_->next(word, antenna0, antenna1);
        }

        // replace a stretch of words by full-scale noise, which no decoder can repair
        if (burst_left_ > 0) {
            word = burst_random_() & 0xFFFFFFFFFFFFull;
            --burst_left_;
        }
        ++words_;
        return word;
    }

    // Queue a command frame on a carrier ahead of its data frames
    void command(int c, uint16_t counter, const std::vector<RegisterWrite>& writes, bool bad) {
        Command entry;
        entry.counter = counter;
        entry.writes = writes;
        commands_[c].push_back({entry, bad});
    }

    // Every decoder hears the single carrier, so each output looks up carrier 0's frames.
    const SentFrame& sent(int c, long number) const { return sent_[source(c)][static_cast<size_t>(number)]; }

    const SentFrame* find(int c, const Bits& payload) const {
        auto found = payloads_[source(c)].find(payload);
        return found == payloads_[source(c)].end() ? nullptr : &found->second;
    }

    long frames(int c) const { return numbers_[source(c)]; }
    long bad_frames(int c) const { return bad_count_[source(c)]; }
    SingleSource* single_source() { return single_.get(); }
    long commands_sent() const { return commands_sent_; }
    uint64_t words() const { return words_; }
    uint64_t words_skipped() const { return skipped_; }

    // Draw the words of a data clock stop and send none of them, as the air does not wait.
    void skip(uint64_t count) {
        for (uint64_t k = 0; k < count; ++k) next_word();
        words_ -= count;
        skipped_ += count;
    }
    long bursts() const { return bursts_; }

    void burst() {
        burst_left_ = burst_words;
        ++bursts_;
    }

private:
    void queue_frame(int c) {
        const int rows = settings_[c].rows;
        const long number = numbers_[c]++;
        SentFrame sent;
        sent.carrier = c;
        sent.number = number;
        sent.queued_us = now_us();
        Bits payload;
        FrameType type = FrameType::data;
        if (!commands_[c].empty()) {
            payload = command_payload(commands_[c].front().first, rows);
            sent.bad = commands_[c].front().second;
            commands_[c].pop_front();
            type = FrameType::command;
            sent.command = true;
            ++commands_sent_;
        } else {
            std::uniform_int_distribution<int> bit(0, 1);
            payload.resize(payload_bits(rows));
            for (auto& b : payload) b = static_cast<uint8_t>(bit(random_[c]));
            sent.bad = number % bad_crc_every == 3;
        }
        const uint16_t header = pack_header({static_cast<unsigned>(c), type, static_cast<unsigned>(number & 0xFFF)});
        std::vector<uint16_t> words = frame_words(header, payload);

        // corrupt the CRC field so that the frame fails its check at the far end
        if (sent.bad) {
            words.back() ^= 0x0811;
            ++bad_count_[c];
        }
        if (single_) single_->modulator().push_frame(words);
        else source_->modulator(c).push_frame(words);
        payloads_[c][payload] = sent;
        sent_[c].push_back(sent);
    }

    int source(int c) const { return single_ ? 0 : c; }

    std::array<CarrierConfig, carriers> settings_;
    std::unique_ptr<CompositeSource<Fixed>> source_;
    std::unique_ptr<SingleSource> single_;
    std::array<std::mt19937_64, carriers> random_;
    std::array<long, carriers> numbers_{};
    std::array<long, carriers> bad_count_{};
    std::array<std::map<Bits, SentFrame>, carriers> payloads_;
    std::array<std::vector<SentFrame>, carriers> sent_;
    std::array<std::deque<std::pair<Command, bool>>, carriers> commands_;
    long commands_sent_ = 0;
    uint64_t words_ = 0;
    uint64_t skipped_ = 0;
    std::mt19937_64 burst_random_{12345};
    long bursts_ = 0;
    uint64_t burst_left_ = 0;
};

std::unique_ptr<Ground> ground;

// Sample words sent on the pins, for the order check at the down-converters
struct WordOrder {
    std::deque<uint64_t> sent;
    long in_order = 0;
    long skipped = 0;
    long foreign = 0;
    long unexplained = 0;

    void note(uint64_t word, const std::string& what) {
        if (++unexplained <= 5)
            std::printf("tb_modem: at %.1f us sample word %012llx at the down-converters %s\n", now_us(),
                        static_cast<unsigned long long>(word), what.c_str());
    }

    void take(uint64_t word, bool settling) {
        for (size_t k = 0; k < sent.size() && k < 64; ++k) {
            if (sent[k] != word) continue;
            if (k > 0 && !settling) note(word, "after skipping " + std::to_string(k));
            skipped += static_cast<long>(k);
            sent.erase(sent.begin(), sent.begin() + static_cast<long>(k) + 1);
            ++in_order;
            return;
        }
        if (!settling) note(word, "not sent");
        ++foreign;
    }
};

WordOrder word_order;

// Lazy comparison of two streams
template <class T>
struct Matcher {
    std::deque<T> model;
    std::deque<T> rtl;
};

// skip is compared on the first bit of a symbol only, where it is defined
struct ModelSoftBit {
    int value;
    bool first;
    unsigned index;
    unsigned amp;
    bool lock;
    bool skip;
    bool operator==(const ModelSoftBit& other) const {
        return value == other.value && first == other.first && index == other.index && amp == other.amp &&
               lock == other.lock && (!first || skip == other.skip);
    }
};

// Expected RS422 frame
struct Expected {
    Bits payload;
    bool exempt = false;
    uint64_t cycle = 0;
};

// Receive chain in stages, each fed with what its RTL unit took
struct ReceiveMirror {
    bool armed = false;
    std::array<std::unique_ptr<Ddc<Fixed>>, 8> ddc;
    std::array<std::unique_ptr<Demod<Fixed>>, 8> demod;
    std::array<std::unique_ptr<Decoder<Fixed>>, carriers> decoder;
    std::array<Matcher<uint64_t>, 8> ddc_out;
    std::array<Matcher<ModelSoftBit>, 8> soft;
    std::array<Matcher<std::vector<uint16_t>>, carriers> frames;
    std::array<std::vector<uint16_t>, carriers> partial;
    std::array<std::deque<Expected>, carriers> tc_expect;
    std::array<Bits, carriers> tc_bits;
    std::array<int, 8> ddc_grace{};
    std::array<int, 8> ddc_skip_model{};
    std::array<int, 8> ddc_skip_rtl{};
    std::array<bool, carriers> tc_started{};
    std::array<long, carriers> tc_before_start{};
    std::array<int, 8> soft_grace{};
    Tally ddc_tally{"down-converter output"};
    Tally soft_tally{"soft bit"};
    Tally frame_tally{"decoder frame"};
    Tally tc_tally{"RS422 frame"};
    std::array<long, carriers> tc_frames{};
    std::array<double, carriers> tc_latency_us{};
    std::array<long, carriers> tc_matched{};
    std::array<long, carriers> tc_exempt_lost{};
    std::array<long, carriers> decoded_model{};
    std::array<long, carriers> commands_model{};
    std::array<long, carriers> last_number{-1, -1, -1, -1};
    long bad_on_output = 0;
    long unknown_on_output = 0;
    long out_of_order = 0;
    long partial_frames = 0;
    long cut_frames = 0;
    bool exempt_window = false;

    // lost data clock: frames around the stop and frames cut by it
    bool clock_watch = false;
    bool clock_back = false;
    long clock_cut = 0;
    double clock_stop_us = 0.0;
    std::array<long, carriers> before_stop{};
    std::array<long, carriers> first_back{};
    std::array<double, carriers> first_back_us{};
    std::array<std::set<long>, carriers> delivered;
    bool planted = false;
};

ReceiveMirror rx;

template <class T, class Describe>
void match(Matcher<T>& matcher, Tally& tally, Describe describe) {
    while (!matcher.model.empty() && !matcher.rtl.empty()) {
        const bool ok = matcher.model.front() == matcher.rtl.front();
        tally.add(ok, ok ? std::string() : describe(matcher.model.front(), matcher.rtl.front()));
        matcher.model.pop_front();
        matcher.rtl.pop_front();
    }
}

void take_model_frames(int c) {
    auto& produced = rx.decoder[c]->frames();
    while (!produced.empty()) {
        std::vector<uint16_t> words = produced.front();
        produced.pop_front();
        const Header header = unpack_header(words.front());
        if (header.type == FrameType::data) {
            WordFrame frame = parse_words(words, carrier_rows[c]);
            Expected expected;
            expected.payload = frame.payload;
            expected.exempt = rx.exempt_window;
            expected.cycle = loop_cycles;

            // plant one wrong expected bit in the first data frame of carrier 1
            if (options.plant == "expected" && c == 1 && !rx.planted) {
                expected.payload[17] ^= 1u;
                rx.planted = true;
            }
            rx.tc_expect[c].push_back(expected);
            rx.tc_started[c] = true;
            ++rx.decoded_model[c];
        } else if (header.type == FrameType::command) {
            ++rx.commands_model[c];
        }
        rx.frames[c].model.push_back(words);
    }
}

// Telemetry inputs, expected frames at the modulators and the modulator models
struct TelemetryInput {
    std::mt19937_64 random;
    Bits bits;
    long last_sequence = -1;
    long frames_seen = 0;
};

std::array<TelemetryInput, inputs> telemetry;

// Antenna 0 alone on the same words, the reference for the faded cases
std::array<std::unique_ptr<Receiver<Fixed>>, carriers> reference;
std::array<long, carriers> reference_frames{};

// Antenna 0 alone on the design's own soft-bit port, started with the decoder under test
struct PortReference {
    std::unique_ptr<Decoder<Fixed>> decoder;
    long frames = 0;

    // planted view of the combined path with antenna 0 missing for a stretch
    std::unique_ptr<Decoder<Fixed>> planted;
    long planted_frames = 0;
    uint64_t start_cycle = 0;
};

std::array<PortReference, carriers> port_reference;
constexpr uint64_t port_drop_from_us = 500;
constexpr uint64_t port_drop_to_us = 1000;

long count_data_frames(Decoder<Fixed>& decoder) {
    long count = 0;
    auto& produced = decoder.frames();
    while (!produced.empty()) {
        if (unpack_header(produced.front().front()).type == FrameType::data) ++count;
        produced.pop_front();
    }
    return count;
}

void restart_port_reference(int c) {
    PortReference& entry = port_reference[c];
    entry.decoder = std::make_unique<Decoder<Fixed>>(decoder_config(carrier_setting(c), false));
    entry.start_cycle = loop_cycles;
    if (options.plant == "port_drop")
        entry.planted = std::make_unique<Decoder<Fixed>>(decoder_config(carrier_setting(c), true));
}

// Good data frames of the antenna 0 port by number, for the segment runs
std::array<std::vector<long>, carriers> port_numbers;

long count_port_frames(int c, Decoder<Fixed>& decoder) {
    long count = 0;
    auto& produced = decoder.frames();
    while (!produced.empty()) {
        const std::vector<uint16_t>& words = produced.front();
        if (unpack_header(words.front()).type == FrameType::data) {
            ++count;
            const SentFrame* sent = ground->find(c, parse_words(words, carrier_rows[c]).payload);
            if (sent && !sent->bad) port_numbers[c].push_back(sent->number);
        }
        produced.pop_front();
    }
    return count;
}

void cycle_port_reference(int c, const SoftInput& a, const SoftInput& b) {
    PortReference& entry = port_reference[c];
    if (!entry.decoder) return;
    entry.decoder->cycle(a, SoftInput{});
    entry.frames += count_port_frames(c, *entry.decoder);
    if (!entry.planted) return;
    const uint64_t since = loop_cycles - entry.start_cycle;
    const bool dropped = since >= port_drop_from_us * loop_hz && since < port_drop_to_us * loop_hz;
    entry.planted->cycle(dropped ? SoftInput{} : a, b);
    entry.planted_frames += count_data_frames(*entry.planted);
}

struct TransmitChannel {
    std::unique_ptr<Modulator<Fixed>> model;
    std::vector<uint32_t> history;
    long rtl_count = 0;
    std::map<long, std::vector<uint16_t>> taken;
    std::set<long> pushed;
    std::vector<uint16_t> words;
    long first_count = 0;
    bool aligned = false;
    long next = 0;
    long latency = 12;
    std::deque<uint32_t> recent;
    long compared = 0;
    long alignments = 0;
    long frames_in = 0;
    long late_frames = 0;
    long restarts = 0;
    bool in_reset = false;
    Tally tally{"transmit sample"};
};

std::array<TransmitChannel, 2> tx;
Tally telemetry_tally{"telemetry frame"};
long nonzero_untrusted = 0;

ModConfig transmit_config(int m) {
    ModConfig config;
    config.mode = modes.transmit[m];
    config.rate = modes.transmit_rate[m];
    if (options.plant == "tx_rate" && m == 1) config.rate = (config.rate + 1) % 5;
    config.prbs = false;
    config.rows = telemetry_rows;
    config.frequency = mod_frequency_word(transmit_hz[m]);
    config.gain = 2048;
    return config;
}

uint32_t sample_code24(std::complex<double> value) {
    const uint32_t i = static_cast<uint32_t>(std::lround(value.real() * 2048.0)) & 0xFFFu;
    const uint32_t q = static_cast<uint32_t>(std::lround(value.imag() * 2048.0)) & 0xFFFu;
    return i | q << 12;
}

// Frame slot the modulator fills, from its output count when it starts reading the frame
// After a restart the builder makes frame 0 at once and frame 1 as soon as frame 0 is built,
// about 45 samples later. Later frames start as the sender starts the frame before.
long frame_index(int m, long count) {
    const ModConfig config = transmit_config(m);
    const long symbol = (16L << mod_rate_shift(config.rate)) * (mod_spread(config.mode) ? mod_code_length(config.code_length) : 1);
    const long idle = mod_idle_symbols * symbol;
    const long period = frame_symbols(telemetry_rows, mod_bits_per_symbol(config.mode)) * symbol;
    if (count < 20) return 0;
    if (count < idle / 2) return 1;
    return std::lround(static_cast<double>(count - idle) / period) + 1;
}

void generate(TransmitChannel& channel) {
    while (static_cast<long>(channel.history.size()) < channel.rtl_count) {
        const long start = static_cast<long>(channel.model->frames().size());
        auto found = channel.taken.find(start);
        if (found != channel.taken.end() && !channel.pushed.count(start) && channel.model->queued() == 0) {
            channel.model->push_frame(found->second);
            channel.pushed.insert(start);
        }
        channel.history.push_back(sample_code24(channel.model->next()));
    }
}

void finish_input_frame(int m) {
    TransmitChannel& channel = tx[m];
    const std::vector<uint16_t> words = channel.words;
    channel.words.clear();
    const long k = frame_index(m, channel.first_count);
    if (k < 2)
        std::printf("tb_modem: at %.1f us modulator %d reads frame %04x for frame slot %ld at output sample %ld\n",
                    now_us(), m, words.front(), k, channel.first_count);
    if (k < static_cast<long>(channel.model->frames().size())) ++channel.late_frames;
    channel.taken[k] = words;
    ++channel.frames_in;

    // check header, payload and CRC against the bits sent on the input
    const Header header = unpack_header(words.front());
    const int input = static_cast<int>(header.channel);
    const int length = payload_bits(telemetry_rows);
    TelemetryInput& source = telemetry[input];
    long sequence = source.last_sequence + 1;
    while ((sequence & 0xFFF) != header.sequence) ++sequence;
    const size_t first = static_cast<size_t>(sequence) * static_cast<size_t>(length);
    bool ok = header.type == FrameType::data && static_cast<int>(words.size()) == frame_word_count(telemetry_rows) &&
              input / 2 == m && first + length <= source.bits.size();
    if (ok) {
        const Bits payload(source.bits.begin() + static_cast<long>(first),
                           source.bits.begin() + static_cast<long>(first) + length);
        ok = frame_words(words.front(), payload) == words;
    }
    source.last_sequence = sequence;
    ++source.frames_seen;
    telemetry_tally.add(ok, "modulator " + std::to_string(m) + " input " + std::to_string(input) + " sequence " +
                                std::to_string(sequence) + ": " + hex_words(words));
}

void restart_transmit(int m) {
    TransmitChannel& channel = tx[m];
    channel.model = std::make_unique<Modulator<Fixed>>(transmit_config(m));
    channel.history.clear();
    channel.rtl_count = 0;
    channel.taken.clear();
    channel.pushed.clear();
    channel.words.clear();
    channel.aligned = false;
    channel.recent.clear();
    ++channel.restarts;
}

void pin_sample(int m, uint32_t sample) {
    TransmitChannel& channel = tx[m];
    if (!channel.model) return;
    if (channel.aligned) {
        if (channel.next >= static_cast<long>(channel.history.size())) {
            channel.aligned = false;
            channel.recent.clear();
            return;
        }
        const uint32_t expected = channel.history[static_cast<size_t>(channel.next)];
        char detail[96];
        std::snprintf(detail, sizeof detail, "channel %d sample %ld: expected %06x, got %06x", m, channel.next,
                      expected, sample);
        channel.tally.add(expected == sample, detail);
        ++channel.compared;
        ++channel.next;
        channel.latency = channel.rtl_count - channel.next;
        return;
    }

    // search near the expected position for the last 16 samples
    channel.recent.push_back(sample);
    if (channel.recent.size() > 16) channel.recent.pop_front();
    if (channel.recent.size() < 16) return;
    if (std::all_of(channel.recent.begin(), channel.recent.end(), [](uint32_t v) { return v == 0; })) return;
    const long guess = channel.rtl_count - channel.latency;
    const long low = std::max(15L, guess - 400);
    const long high = std::min(static_cast<long>(channel.history.size()) - 1, guess + 400);
    for (long j = low; j <= high; ++j) {
        bool same = true;
        for (int k = 0; k < 16 && same; ++k)
            same = channel.history[static_cast<size_t>(j - 15 + k)] == channel.recent[static_cast<size_t>(k)];
        if (!same) continue;
        channel.aligned = true;
        channel.next = j + 1;
        channel.latency = channel.rtl_count - channel.next;
        ++channel.alignments;
        std::printf("tb_modem: at %.1f us transmit channel %d aligned at model sample %ld\n", now_us(), m, j + 1);
        return;
    }
}

// Segment runs: the output counts at each single-register flip, the lock of
// every demodulator and the frames delivered, for a comparison with a run
// without flips
struct SiteRecord {
    std::string path;
    std::vector<std::string> marks;
    std::array<int, 8> lock{};
    std::vector<std::string> locks;
};

SiteRecord site_record;

std::string output_counts() {
    char text[256];
    std::snprintf(text, sizeof text, "%ld %ld %ld %ld %ld %ld %ld %ld %ld %ld %d", rx.tc_tally.mismatched,
                  tx[0].tally.mismatched, tx[1].tally.mismatched, telemetry_tally.mismatched, rx.unknown_on_output,
                  rx.bad_on_output, rx.out_of_order, rx.frame_tally.mismatched, rx.soft_tally.mismatched,
                  rx.ddc_tally.mismatched, failed);
    return text;
}

void note_locks(int sb_valid, int sb_lock) {
    if (!upsets::sites_active()) return;
    for (int n = 0; n < 8; ++n) {
        if (!((sb_valid >> n) & 1)) continue;
        const int lock = (sb_lock >> n) & 1;
        if (lock == site_record.lock[n]) continue;
        site_record.lock[n] = lock;
        char text[64];
        std::snprintf(text, sizeof text, "lock %d %.3f %d", n, now_us(), lock);
        site_record.locks.push_back(text);
    }
}

void write_sites() {
    if (!upsets::sites_active()) return;
    if (site_record.path.empty()) {
        check(false, "sites: no record file given");
        return;
    }
    FILE* file = std::fopen(site_record.path.c_str(), "w");
    if (!file) {
        check(false, "sites: record " + site_record.path + " written");
        return;
    }
    std::fprintf(file, "counts rs422 tx0 tx1 telemetry unknown bad order frames soft ddc failed\n");
    const auto& flips = upsets::site_flips();
    for (size_t k = 0; k < flips.size(); ++k) {
        const upsets::SiteFlip& flip = flips[k];
        std::fprintf(file, "flip %d %.3f %d %s %s %s %d %s\n", flip.index, flip.time_us, flip.domain,
                     flip.kind.c_str(), flip.group.c_str(), flip.name.c_str(), flip.dry ? 1 : 0,
                     k < site_record.marks.size() ? site_record.marks[k].c_str() : "");
    }
    for (int c = 0; c < carriers; ++c) {
        for (long n = 0; n < ground->frames(c); ++n) {
            const SentFrame& sent = ground->sent(c, n);
            std::fprintf(file, "sent %d %ld %.3f %d %d\n", c, n, sent.queued_us, sent.bad ? 1 : 0,
                         sent.command ? 1 : 0);
        }
        for (long n : rx.delivered[c]) std::fprintf(file, "out %d %ld\n", c, n);
        for (long n : port_numbers[c]) std::fprintf(file, "port %d %ld\n", c, n);
    }
    for (const std::string& line : site_record.locks) std::fprintf(file, "%s\n", line.c_str());
    std::fprintf(file, "end %.3f %s\n", now_us(), output_counts().c_str());
    std::fclose(file);
    std::printf("tb_modem: sites: %zu flips, record written to %s\n", flips.size(), site_record.path.c_str());
}

}  // namespace


extern "C" {

// Record file of a segment run, and the output counts right after each flip
void tbm_sites_output(const char* path) { site_record.path = path; }

void tbm_site_mark() { site_record.marks.push_back(output_counts()); }


void tbm_start(const char* plant, int seed, double ebn0_db, double fade_db, unsigned char dead,
               unsigned char handover) {
    options.handover = handover != 0;
    options.plant = plant;
    upsets::bind({"tb_modem", options.plant, check});
    options.seed = static_cast<uint64_t>(seed);
    options.ebn0_db = ebn0_db;
    options.fade_db = fade_db;
    options.dead = dead != 0;
    event_random.seed(options.seed * 9973 + 5);

    // draw what the single carrier's plusargs left open, from the seed
    if (single.on) {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        if (!(single_given & 1)) single.gain[1] = std::round(540.0 + 720.0 * unit(event_random));
        if (!(single_given & 2)) single.delay = 2.0 * unit(event_random);
        if (!(single_given & 4)) single.offset_hz = std::round(-8000.0 + 16000.0 * unit(event_random));
        std::printf("tb_modem: one DQPSK carrier at 0 Hz%+.0f Hz on both antennas, GAIN %.0f and %.0f, antenna 1 "
                    "%.3f samples later, noise %.1f LSB rms per rail, every decoder %d rows\n",
                    single.offset_hz, single.gain[0], single.gain[1], single.delay, single.noise_lsb, single.rows);
    }
    ground = std::make_unique<Ground>();
    for (int i = 0; i < inputs; ++i) telemetry[i].random.seed(options.seed * 131 + i);
    std::printf("tb_modem: model ready, plant '%s', seed %d, Eb/N0 %.1f dB, antenna 1 %s %.1f dB down\n", plant, seed,
                ebn0_db, options.dead ? "dead," : "", fade_db);
}

// One carrier at 0 Hz heard by every decoder with the given rows, ahead of tbm_start. Bits 0 to 2
// of given say that gain1, delay and offset_hz were set, and the others are drawn from the seed.
void tbm_single_carrier(int rows, double gain0, double gain1, double delay, double offset_hz, double noise_lsb,
                        int given) {
    single.on = true;
    single.rows = rows;
    single.gain = {gain0, gain1};
    single.delay = delay;
    single.offset_hz = offset_hz;
    single.noise_lsb = noise_lsb;
    single_given = given;
    carrier_rows.fill(rows);
}

// A number drawn from the seed, uniform in lo to hi
double tbm_uniform(double lo, double hi) {
    std::uniform_real_distribution<double> draw(lo, hi);
    return draw(event_random);
}

long long tbm_tc_frames(int c) { return rx.tc_frames[c]; }

// The single carrier's signal on one antenna set to zero from the next word on, its noise kept
void tbm_silence(int antenna) {
    SingleSource* source = ground->single_source();
    if (!source) {
        check(false, "antenna signal set to zero with the single carrier only");
        return;
    }
    source->silence(antenna);
    std::printf("tb_modem: at %.1f us antenna %d signal set to zero from sample word %llu\n", now_us(), antenna,
                static_cast<unsigned long long>(source->words()));
}

// Sample words of the single carrier sent so far, and the frame on the air at a word
long long tbm_air_word() {
    SingleSource* source = ground->single_source();
    return source ? static_cast<long long>(source->words()) : -1;
}

int tbm_air_frame(long long word) {
    SingleSource* source = ground->single_source();
    return source && word > 0 ? static_cast<int>(source->frame_at(static_cast<uint64_t>(word - 1))) : -1;
}

// First sample word of a frame of the single carrier, -1 before the modulator takes it
long long tbm_air_start(int frame) {
    SingleSource* source = ground->single_source();
    return source ? static_cast<long long>(source->start(frame)) : -1;
}

// First frame after `after` that an output has delivered, -1 if none
int tbm_first_delivered(int after, int c) {
    if (c < 0 || c >= carriers) return -1;
    auto found = rx.delivered[c].upper_bound(after);
    return found == rx.delivered[c].end() ? -1 : static_cast<int>(*found);
}

// Every good data frame that the single carrier started after frame `after`, and
// that each output in the mask has had time to deliver, must be on that output. A
// frame is due once the next frame has started and the decode budget, its line time
// and 60 us have passed, the wait of the end-of-run check.
void tbm_loss_check(int after, long long event_word, int outputs, const char* what) {
    SingleSource* source = ground->single_source();
    if (!source) {
        check(false, std::string(what) + ": frames lost counted with the single carrier only");
        return;
    }
    const int rows = carrier_rows[0];
    const double wait_us = 20.0 * 18.0 * rows / loop_hz + payload_bits(rows) / tc_bits_per_us + 60.0;
    const double now = static_cast<double>(source->words());
    auto relative_us = [&](int64_t tick) { return (static_cast<double>(tick) - static_cast<double>(event_word)) / 32.0; };
    for (int c = 0; c < carriers; ++c) {
        if (!((outputs >> c) & 1)) continue;
        long due = 0, lost = 0, first_after = -1;
        std::string missing;
        for (long n = after + 1; source->start(n + 1) >= 0; ++n) {
            if ((now - static_cast<double>(source->start(n + 1))) / 32.0 < wait_us) break;
            const SentFrame& sent = ground->sent(c, n);
            if (sent.bad || sent.command) continue;
            ++due;
            if (rx.delivered[c].count(n)) {
                if (first_after < 0) first_after = n;
                continue;
            }
            ++lost;
            if (lost <= 12) {
                char text[64];
                std::snprintf(text, sizeof text, "%s%ld at %+.1f us", lost == 1 ? "" : ", ", n,
                              relative_us(source->start(n)));
                missing += text;
            }
        }
        char text[512];
        std::snprintf(text, sizeof text,
                      "%s: RS422 output %d, last frame in flight %ld (start at %+.1f us from the event), first "
                      "frame after it delivered %ld, %ld good data frames due after it, %ld lost%s%s%s",
                      what, c, static_cast<long>(after), after >= 0 ? relative_us(source->start(after)) : 0.0,
                      first_after, due, lost, lost > 0 ? " (frame and start from the event: " : "", missing.c_str(),
                      lost > 0 ? ")" : "");
        check(due >= 8 && lost == 0, text);
    }
}

// Set the carrier modes (q DQPSK, s DS-DQPSK, f CPFSK), their rate code and spread code, and the modulator MODE fields, ahead of tbm_start
void tbm_modes(const char* receive, int receive_rate, int transmit0, int transmit1, int chips, uint32_t code) {
    const std::string letters = receive;
    for (int c = 0; c < carriers; ++c) {
        const char letter = c < static_cast<int>(letters.size()) ? letters[c] : 'q';
        modes.receive[c] = letter == 'f' ? Waveform::cpfsk : letter == 's' ? Waveform::dsdqpsk : Waveform::dqpsk;
        if (letter != 'q' && letter != 's' && letter != 'f') check(false, std::string("carrier mode letter ") + letter + " known");
    }
    modes.receive_rate = static_cast<unsigned>(receive_rate);
    const int transmit[2] = {transmit0, transmit1};
    for (int m = 0; m < 2; ++m) {
        modes.transmit[m] = static_cast<unsigned>(transmit[m]) & 3u;
        modes.transmit_rate[m] = (static_cast<unsigned>(transmit[m]) >> 2) & 7u;
    }
    modes.chips = chips;
    modes.code = code;
    std::printf("tb_modem: carriers %s at rate code %d, spread code %08x of %d chips, modulator MODE %02x and %02x\n",
                letters.c_str(), receive_rate, code, chips, transmit0, transmit1);
}

// Words sent before the test mode can never reach the down-converters, because the port writes nothing until it is trusted.
void tbm_rx_flush() { word_order.sent.clear(); }

long long tbm_unsent_words() { return word_order.foreign; }

long long tbm_rx_word() {
    const uint64_t word = ground->next_word();
    word_order.sent.push_back(word);
    if (word_order.sent.size() > 4096) word_order.sent.pop_front();
    return static_cast<long long>(word);
}

void tbm_arm() {
    rx.armed = true;
    upsets::traffic(true);
    std::printf("tb_modem: at %.1f us model stages armed\n", now_us());
}

void tbm_port_reference() {
    options.port_reference = true;
    std::printf("tb_modem: antenna 0 port reference on, plant '%s'\n", options.plant.c_str());
}

// Drop every stage model ahead of a full reset, keeping the counts
void tbm_disarm() {
    rx.armed = false;
    upsets::traffic(false);
    for (int n = 0; n < 8; ++n) {
        rx.ddc[n].reset();
        rx.demod[n].reset();
        rx.ddc_out[n] = {};
        rx.soft[n] = {};
    }
    for (int c = 0; c < carriers; ++c) {
        rx.decoder[c].reset();
        port_reference[c].decoder.reset();
        port_reference[c].planted.reset();
        rx.frames[c] = {};
        rx.partial[c].clear();
        for (Expected& expected : rx.tc_expect[c]) expected.exempt = true;
        rx.tc_started[c] = false;
    }
    for (int m = 0; m < 2; ++m) tx[m].model.reset();
    std::printf("tb_modem: at %.1f us model stages dropped for a full reset\n", now_us());
}

// Start the telemetry inputs afresh after a control reset
void tbm_telemetry_restart() {
    for (TelemetryInput& input : telemetry) {
        input.bits.clear();
        input.last_sequence = -1;
    }
}

void tbm_exempt(unsigned char open) {
    rx.exempt_window = open != 0;
    if (open)
        for (auto& queue : rx.tc_expect)
            for (Expected& expected : queue) expected.exempt = true;
}

// dsp domain, sampled at each rising edge
void tbm_dsp(unsigned char s_valid, int s_index, long long s_word, int rst, int ddc_valid,
             const svBitVecVal* ddc_data, int mod_take, int frame_take, int frame_data, int frame_last,
             unsigned char settling) {
    const uint64_t word = static_cast<uint64_t>(s_word);
    if (s_valid) word_order.take(word, settling != 0);
    // start the reference with the down-converters
    if (rx.armed && (rst & 1) && (options.dead || options.fade_db > 0.0))
        for (int c = 0; c < carriers; ++c) {
            reference[c] = std::make_unique<Receiver<Fixed>>(carrier_setting(c), false);
            reference_frames[c] = 0;
        }
    if (s_valid && rx.armed && reference[0] && !(rst & 1)) {
        const Complex antenna0(static_cast<double>(sign_extend(word, 12)) / 2048.0,
                               static_cast<double>(sign_extend(word >> 12, 12)) / 2048.0);
        for (int c = 0; c < carriers; ++c) {
            reference[c]->push(static_cast<uint32_t>(s_index), antenna0, Complex(0.0, 0.0));
            auto& produced = reference[c]->decoder().frames();
            while (!produced.empty()) {
                if (unpack_header(produced.front().front()).type == FrameType::data) ++reference_frames[c];
                produced.pop_front();
            }
        }
    }

    // down-converters
    for (int n = 0; n < 8; ++n) {
        if (rx.armed && ((rst >> n) & 1)) {
            // The line survives a reset and may or may not take the samples in flight, so the
            // first outputs after a reset are not compared.
            if (!rx.ddc[n]) rx.ddc[n] = std::make_unique<Ddc<Fixed>>(ddc_config(carrier_setting(n % carriers)));
            rx.ddc[n]->reset();
            rx.ddc_skip_model[n] = ddc_line_outputs;
            rx.ddc_skip_rtl[n] = ddc_line_outputs;
            rx.ddc_out[n].model.clear();
            rx.ddc_out[n].rtl.clear();
            rx.ddc_grace[n] = 3;
        } else if (rx.ddc[n] && s_valid) {
            const int antenna = n / carriers;
            const double in_i = static_cast<double>(sign_extend(word >> (24 * antenna), 12)) / 2048.0;
            const double in_q = static_cast<double>(sign_extend(word >> (24 * antenna + 12), 12)) / 2048.0;
            const auto out = rx.ddc[n]->step(static_cast<uint32_t>(s_index) & 0xFFFFFFu, in_i, in_q);
            if (out) {
                const uint64_t packed = (static_cast<uint64_t>(to_int(out->i, 15)) & 0xFFFFu) |
                                        (static_cast<uint64_t>(to_int(out->q, 15)) & 0xFFFFu) << 16 |
                                        static_cast<uint64_t>(out->index & 0xFFFFu) << 32;
                if (rx.ddc_skip_model[n] > 0) --rx.ddc_skip_model[n];
                else rx.ddc_out[n].model.push_back(packed);
            }
        }
        if ((ddc_valid >> n) & 1) {
            const uint64_t packed = vec_bits(ddc_data, 48 * n, 32) | static_cast<uint64_t>(vec_bits(ddc_data, 48 * n + 32, 16)) << 32;
            if (rx.ddc[n] && rx.ddc_skip_rtl[n] > 0) --rx.ddc_skip_rtl[n];
            else if (rx.ddc[n] && !(rx.ddc_grace[n] > 0 && rx.ddc_out[n].model.empty())) rx.ddc_out[n].rtl.push_back(packed);
        }
        if (rx.ddc_grace[n] > 0) --rx.ddc_grace[n];
        match(rx.ddc_out[n], rx.ddc_tally, [n](uint64_t model, uint64_t rtl) {
            char text[96];
            std::snprintf(text, sizeof text, "unit %d expected %012llx, got %012llx", n,
                          static_cast<unsigned long long>(model), static_cast<unsigned long long>(rtl));
            return std::string(text);
        });
    }

    // modulators
    for (int m = 0; m < 2; ++m) {
        TransmitChannel& channel = tx[m];
        const bool in_reset = ((rst >> (8 + m)) & 1) != 0;
        const bool rising = in_reset && !channel.in_reset;
        channel.in_reset = in_reset;
        if (rx.armed && in_reset) {
            if (rising) restart_transmit(m);
            continue;
        }
        if (!channel.model) continue;
        if ((frame_take >> m) & 1) {
            if (channel.words.empty()) channel.first_count = channel.rtl_count;
            channel.words.push_back(static_cast<uint16_t>(frame_data >> (16 * m)));
            if ((frame_last >> m) & 1) finish_input_frame(m);
        }
        if ((mod_take >> m) & 1) {
            ++channel.rtl_count;
            generate(channel);
        }
    }
}

// loop domain, sampled at each rising edge
void tbm_loop(int rst, int bb_take, const svBitVecVal* bb_data, unsigned char hold, int sb_valid, int sb_first,
              long long sb_value, const svBitVecVal* sb_index, const svBitVecVal* sb_amp, int sb_lock, int sb_skip,
              int dec_take, long long dec_data, int dec_last) {
    ++loop_cycles;
    note_locks(sb_valid, sb_lock);

    // demodulators
    for (int n = 0; n < 8; ++n) {
        if (rx.armed && ((rst >> n) & 1)) {
            rx.demod[n] = std::make_unique<Demod<Fixed>>(demod_config(carrier_setting(n % carriers)));
            rx.soft[n].model.clear();
            rx.soft[n].rtl.clear();
            rx.soft_grace[n] = 3;
        } else if (rx.demod[n] && ((bb_take >> n) & 1)) {
            std::vector<SoftBit> bits;
            const double in_i = static_cast<double>(sign_extend(vec_bits(bb_data, 48 * n, 16), 16)) / 32768.0;
            const double in_q = static_cast<double>(sign_extend(vec_bits(bb_data, 48 * n + 16, 16), 16)) / 32768.0;
            const uint16_t index = static_cast<uint16_t>(vec_bits(bb_data, 48 * n + 32, 16));
            rx.demod[n]->push(in_i, in_q, index, hold != 0, bits);
            for (const SoftBit& bit : bits)
                rx.soft[n].model.push_back({static_cast<int>(std::lround(bit.value)), bit.first, bit.index,
                                            static_cast<unsigned>(std::min(4095L, std::lround(bit.amp))), bit.lock,
                                            bit.skip});
        }
        if ((sb_valid >> n) & 1) {
            const ModelSoftBit bit{static_cast<int>(sign_extend(static_cast<uint64_t>(sb_value) >> (8 * n), 8)),
                                   ((sb_first >> n) & 1) != 0, vec_bits(sb_index, 16 * n, 16),
                                   vec_bits(sb_amp, 12 * n, 12), ((sb_lock >> n) & 1) != 0, ((sb_skip >> n) & 1) != 0};
            if (rx.demod[n] && !(rx.soft_grace[n] > 0 && rx.soft[n].model.empty())) rx.soft[n].rtl.push_back(bit);
        }
        if (rx.soft_grace[n] > 0) --rx.soft_grace[n];
        match(rx.soft[n], rx.soft_tally, [n](const ModelSoftBit& model, const ModelSoftBit& rtl) {
            char text[160];
            std::snprintf(text, sizeof text, "unit %d expected %d/%d/%u/%u/%d/%d, got %d/%d/%u/%u/%d/%d", n, model.value,
                          model.first, model.index, model.amp, model.lock, model.skip, rtl.value, rtl.first, rtl.index,
                          rtl.amp, rtl.lock, rtl.skip);
            return std::string(text);
        });
    }

    // decoders on the soft-bit ports as the RTL presents them
    for (int c = 0; c < carriers; ++c) {
        if (rx.armed && ((rst >> (8 + c)) & 1)) {
            rx.decoder[c] = std::make_unique<Decoder<Fixed>>(decoder_config(carrier_setting(c), true));
            if (options.port_reference) restart_port_reference(c);
            rx.frames[c].model.clear();
            rx.frames[c].rtl.clear();
            rx.partial[c].clear();
            for (Expected& expected : rx.tc_expect[c]) expected.exempt = true;
            continue;
        }
        if (!rx.decoder[c]) continue;
        SoftInput port[2];
        for (int side = 0; side < 2; ++side) {
            const int n = c + 4 * side;
            port[side].valid = ((sb_valid >> n) & 1) != 0;
            port[side].first = ((sb_first >> n) & 1) != 0;
            port[side].value = static_cast<int>(sign_extend(static_cast<uint64_t>(sb_value) >> (8 * n), 8));
            port[side].index = vec_bits(sb_index, 16 * n, 16);
            port[side].amp = vec_bits(sb_amp, 12 * n, 12);
            port[side].lock = ((sb_lock >> n) & 1) != 0;
            port[side].skip = ((sb_skip >> n) & 1) != 0;
        }
        rx.decoder[c]->cycle(port[0], port[1]);
        if (options.port_reference) cycle_port_reference(c, port[0], port[1]);
        take_model_frames(c);
        if ((dec_take >> c) & 1) {
            rx.partial[c].push_back(static_cast<uint16_t>(static_cast<uint64_t>(dec_data) >> (16 * c)));
            if ((dec_last >> c) & 1) {
                rx.frames[c].rtl.push_back(rx.partial[c]);
                rx.partial[c].clear();
            }
        }
        match(rx.frames[c], rx.frame_tally, [c](const std::vector<uint16_t>& model, const std::vector<uint16_t>& rtl) {
            return "carrier " + std::to_string(c) + " expected " + hex_words(model) + "got " + hex_words(rtl);
        });
    }
}

// One transmit word from the pins
// Data clock stopped, back, and the frames lost across the stop
void tbm_rx_skip(long long count) {
    ground->skip(static_cast<uint64_t>(count));
    std::printf("tb_modem: at %.1f us %lld sample words of the data clock stop never sent\n", now_us(), count);
}

void tbm_clock_stop() {
    rx.clock_watch = true;
    rx.clock_back = false;
    rx.clock_cut = 0;
    rx.clock_stop_us = now_us();
    for (int c = 0; c < carriers; ++c) {
        rx.before_stop[c] = rx.last_number[c];
        rx.first_back[c] = -1;
    }
}

void tbm_clock_back() { rx.clock_back = true; }

// A carrier may lose the frames on the air from the stop until the demodulators are released, span_us later.
// A carrier with no frame back has lost every good frame sent since the stop.
void tbm_clock_check(double span_us) {
    rx.clock_watch = false;
    check(rx.clock_cut == 0, "no RS422 frame cut by the lost data clock (" + std::to_string(rx.clock_cut) + " cut)");

    // plant a carrier 0 whose frames never come back
    if (options.plant == "clock_all_lost") {
        rx.first_back[0] = -1;
        rx.delivered[0].erase(rx.delivered[0].upper_bound(rx.before_stop[0]), rx.delivered[0].end());
    }

    for (int c = 0; c < carriers; ++c) {
        const double period_us = samples_per_frame(carrier_setting(c)) / 32.0;
        const long limit = static_cast<long>(std::ceil(span_us / period_us)) + 1;
        const long end = rx.first_back[c] >= 0 ? rx.first_back[c] : ground->frames(c);
        long lost = 0;
        for (long n = rx.before_stop[c] + 1; n < end; ++n) {
            const SentFrame& sent = ground->sent(c, n);
            if (!sent.bad && !sent.command && !rx.delivered[c].count(n)) ++lost;
        }
        std::printf("figure carrier%d_frames_lost %ld <=%ld\n", c, lost, limit);
        char text[320];
        std::snprintf(text, sizeof text,
                      "carrier %d: last frame before the stop %ld, first after it %ld at %.1f us (%.1f us after the "
                      "stop), %ld good frames lost, limit %ld (%.1f us in %.1f us frames, plus the frame in flight)",
                      c, rx.before_stop[c], rx.first_back[c], rx.first_back_us[c],
                      rx.first_back_us[c] - rx.clock_stop_us, lost, limit, span_us, period_us);
        check(rx.first_back[c] >= 0 && lost <= limit, text);
    }
}

// Frames lost around a unit or domain reset, with the bookkeeping of the lost clock
void tbm_watch_start() { tbm_clock_stop(); }

// A carrier in the affected mask may lose the frames on the air while its unit is in reset, plus the
// frame in flight and those of the reacquisition allowance. Every other carrier must lose none. Frames
// are counted up to the last one delivered, so a loss after the first frame back is counted too.
void tbm_watch_check(double span_us, double allowance_us, int affected, const char* what) {
    rx.clock_watch = false;
    check(rx.clock_cut == 0, std::string(what) + ": no RS422 frame cut (" + std::to_string(rx.clock_cut) + " cut)");
    bool planted = false;
    for (int c = 0; c < carriers; ++c) {
        const bool hit = ((affected >> c) & 1) != 0;
        const double period_us = samples_per_frame(carrier_setting(c)) / 32.0;
        const long limit = hit ? static_cast<long>(std::ceil((span_us + allowance_us) / period_us)) + 1 : 0;

        // plant one frame missing on the first carrier that the reset does not reach
        if (options.plant == "unit_loss" && !hit && !planted && rx.first_back[c] >= 0) {
            rx.delivered[c].erase(rx.first_back[c]);
            planted = true;
        }
        long lost = 0;
        for (long n = rx.before_stop[c] + 1; n <= rx.last_number[c]; ++n) {
            const SentFrame& sent = ground->sent(c, n);
            if (!sent.bad && !sent.command && !rx.delivered[c].count(n)) ++lost;
        }
        char text[320];
        std::snprintf(text, sizeof text,
                      "%s: carrier %d last frame before %ld, first after %ld (%.1f us after the start), last %ld, "
                      "%ld good frames lost, limit %ld",
                      what, c, rx.before_stop[c], rx.first_back[c], rx.first_back_us[c] - rx.clock_stop_us,
                      rx.last_number[c], lost, limit);
        check(rx.first_back[c] >= 0 && lost <= limit, text);
    }
}

// Restarts, alignments, compared samples, mismatches and input frames of a transmit channel
long long tbm_transmit_count(int m, int what) {
    const TransmitChannel& channel = tx[m];
    switch (what) {
        case 0: return channel.restarts;
        case 1: return channel.alignments;
        case 2: return channel.compared;
        case 3: return channel.tally.mismatched;
        default: return channel.frames_in;
    }
}

void tbm_tx_word(long long word, unsigned char trusted, unsigned char zero_expected) {
    for (int m = 0; m < 2; ++m) {
        const uint32_t sample = static_cast<uint32_t>(static_cast<uint64_t>(word) >> (24 * m)) & 0xFFFFFFu;
        if (!trusted) {
            if (zero_expected && sample != 0) ++nonzero_untrusted;
            tx[m].aligned = false;
            tx[m].recent.clear();
            continue;
        }
        pin_sample(m, sample);
    }
}

int tbm_tm_bit(int input) {
    TelemetryInput& source = telemetry[input];
    const uint8_t bit = static_cast<uint8_t>(source.random() & 1u);
    source.bits.push_back(bit);
    return bit;
}

// One bit on a telecommand output
void tbm_tc_bit(int c, int value) {
    Bits& bits = rx.tc_bits[c];
    bits.push_back(static_cast<uint8_t>(value & 1));
    if (static_cast<int>(bits.size()) < payload_bits(carrier_rows[c])) return;
    ++rx.tc_frames[c];

    // every frame on the output must be a good frame of this carrier, in order
    const SentFrame* sent = ground->find(c, bits);
    if (!sent) ++rx.unknown_on_output;
    else if (sent->bad) ++rx.bad_on_output;
    else {
        if (sent->number <= rx.last_number[c]) ++rx.out_of_order;
        rx.last_number[c] = sent->number;
        rx.delivered[c].insert(sent->number);
        if (rx.clock_back && rx.first_back[c] < 0) {
            rx.first_back[c] = sent->number;
            rx.first_back_us[c] = now_us();
        }
    }

    // and equal to the next frame the model decoded, passing over exempt ones
    if (!rx.tc_started[c]) {
        ++rx.tc_before_start[c];
        bits.clear();
        return;
    }
    auto& queue = rx.tc_expect[c];
    while (!queue.empty() && queue.front().exempt && queue.front().payload != bits) {
        queue.pop_front();
        ++rx.tc_exempt_lost[c];
    }
    if (queue.empty()) rx.tc_tally.add(false, "carrier " + std::to_string(c) + " frame with none expected");
    else {
        const bool ok = queue.front().payload == bits;
        rx.tc_tally.add(ok, "carrier " + std::to_string(c) + " payload differs from the model's next frame");
        if (ok) ++rx.tc_matched[c];
        const double latency = static_cast<double>(loop_cycles - queue.front().cycle) / loop_hz;
        if (ok && latency > rx.tc_latency_us[c]) rx.tc_latency_us[c] = latency;
        queue.pop_front();
    }
    bits.clear();
}

// Bits of a frame on an output, and those still to come, 0 between frames
int tbm_tc_frame_bits(int c) { return payload_bits(carrier_rows[c]); }

int tbm_tc_frame_left(int c) {
    const int have = static_cast<int>(rx.tc_bits[c].size());
    return have == 0 ? 0 : payload_bits(carrier_rows[c]) - have;
}

// Output clock idle with a partial frame
void tbm_tc_idle(int c) {
    if (rx.tc_bits[c].empty()) return;
    if (rx.clock_watch) ++rx.clock_cut;
    else if (rx.exempt_window) ++rx.cut_frames;
    else ++rx.partial_frames;
    std::printf("tb_modem: at %.1f us RS422 output %d stopped after %zu bits\n", now_us(), c, rx.tc_bits[c].size());
    rx.tc_bits[c].clear();
}

void tbm_check(unsigned char ok, const char* what) { check(ok != 0, what); }

// Set the interleaver rows of every carrier and of telemetry, ahead of tbm_start
void tbm_rows(int rows) {
    carrier_rows.fill(rows);
    telemetry_rows = rows;
    std::printf("tb_modem: frames of %d rows, %d payload bits\n", rows, payload_bits(rows));
}

// The last payload bit of every frame on an output within the limit after the frame's last symbol,
// where the model decodes at once
void tbm_rate_latency(int c, double limit_us) {
    char text[220];
    std::snprintf(text, sizeof text, "rate: RS422 output %d last bit at most %.1f us after the frame's last symbol over %ld frames, limit %.1f us (decode budget, line time and 60 us)",
                  c, rx.tc_latency_us[c], rx.tc_matched[c], limit_us);
    check(rx.tc_matched[c] > 0 && rx.tc_latency_us[c] <= limit_us, text);
}

void tbm_burst() { ground->burst(); }

void tbm_command(int c, int counter, int address0, int data0, int address1, int data1, unsigned char bad) {
    std::vector<RegisterWrite> writes;
    writes.push_back({static_cast<uint16_t>(address0), static_cast<uint32_t>(data0)});
    if (address1 >= 0) writes.push_back({static_cast<uint16_t>(address1), static_cast<uint32_t>(data1)});
    ground->command(c, static_cast<uint16_t>(counter), writes, bad != 0);
}

void tbm_progress(long long ns) {
    std::printf("tb_modem: %7.1f us  RS422 frames", static_cast<double>(ns) / 1000.0);
    for (int c = 0; c < carriers; ++c) std::printf(" %ld/%ld", rx.tc_matched[c], rx.tc_frames[c]);
    std::printf("  decoded %ld  soft bits %ld  tx samples %ld, %ld  telemetry frames %ld  mismatches %ld\n",
                rx.frame_tally.matched, rx.soft_tally.matched, tx[0].compared, tx[1].compared,
                telemetry_tally.matched,
                rx.ddc_tally.mismatched + rx.soft_tally.mismatched + rx.frame_tally.mismatched +
                    rx.tc_tally.mismatched + tx[0].tally.mismatched + tx[1].tally.mismatched +
                    telemetry_tally.mismatched);
    upsets::progress();
    std::fflush(stdout);
}

void tbm_finish(int min_frames, int min_telemetry) {
    // frames the model decoded that never reached the output, less the last few in flight
    std::array<long, carriers> lost{};
    for (int c = 0; c < carriers; ++c) {
        // The model decodes at the frame's last symbol and the RTL up to its budget later, so a frame of
        // more than 300 payload bits gets the decode budget, its 10 MHz line time and 60 us.
        const int length = payload_bits(carrier_rows[c]);
        const double decode_us = 20.0 * 18.0 * carrier_rows[c] / loop_hz;
        const double wait_us = length > 300 ? decode_us + length / tc_bits_per_us + 60.0 : 60.0;
        for (const Expected& expected : rx.tc_expect[c])
            if (!expected.exempt && static_cast<double>(loop_cycles - expected.cycle) > wait_us * loop_hz)
                ++lost[c];
    }

    check(word_order.unexplained == 0,
          "sample words reach the down-converters in order: " + std::to_string(ground->words()) + " sent, " +
              std::to_string(ground->words_skipped()) + " never sent while the data clock stopped, " +
              std::to_string(word_order.in_order) + " in order, " + std::to_string(word_order.skipped) +
              " skipped at resets, " + std::to_string(word_order.foreign) + " from the PN pattern, " +
              std::to_string(word_order.unexplained) + " unexplained");
    check(rx.ddc_tally.mismatched == 0 && rx.ddc_tally.matched > 0,
          "down-converter outputs equal the model: " + std::to_string(rx.ddc_tally.matched) + " matched, " +
              std::to_string(rx.ddc_tally.mismatched) + " differ");
    check(rx.soft_tally.mismatched == 0 && rx.soft_tally.matched > 0,
          "soft bits equal the model: " + std::to_string(rx.soft_tally.matched) + " matched, " +
              std::to_string(rx.soft_tally.mismatched) + " differ");
    check(rx.frame_tally.mismatched == 0 && rx.frame_tally.matched > 0,
          "decoder frames equal the model: " + std::to_string(rx.frame_tally.matched) + " matched, " +
              std::to_string(rx.frame_tally.mismatched) + " differ");
    for (int c = 0; c < carriers; ++c) {
        check(rx.tc_matched[c] >= min_frames && lost[c] == 0,
              "carrier " + std::to_string(c) + ": " + std::to_string(ground->frames(c)) + " frames sent (" +
                  std::to_string(ground->bad_frames(c)) + " with a bad CRC), model decoded " +
                  std::to_string(rx.decoded_model[c]) + " data frames, RS422 " + std::to_string(rx.tc_frames[c]) +
                  " frames (" + std::to_string(rx.tc_before_start[c]) + " before the restart), " + std::to_string(rx.tc_matched[c]) + " equal to the model, " +
                  std::to_string(rx.tc_exempt_lost[c]) + " exempt frames missing, " + std::to_string(lost[c]) +
                  " lost");
    }
    for (int c = 0; c < carriers && rx.decoder[c]; ++c) {
        const DecoderCounters& both = rx.decoder[c]->counters();
        std::printf("tb_modem: carrier %d decoder: %u good, %u bad, %u dropped, %u acquisitions, %u sync losses, "
                    "%u symbols lost\n", c, both.frames_good, both.frames_bad, both.frames_dropped, both.acquisitions,
                    both.sync_losses, both.symbols_lost);
        if (!reference[c]) continue;
        const DecoderCounters& alone = reference[c]->decoder().counters();
        std::printf("tb_modem: carrier %d antenna 0 alone: %u good, %u bad, %u acquisitions, %u sync losses\n", c,
                    alone.frames_good, alone.frames_bad, alone.acquisitions, alone.sync_losses);
    }
    // plant one data frame fewer on carrier 0
    if (options.plant == "decoded_short") --rx.decoded_model[0];

    for (int c = 0; c < carriers && reference[0] && !options.port_reference; ++c) {
        std::printf("figure carrier%d_frames_decoded %ld\n", c, rx.decoded_model[c]);
        std::printf("figure carrier%d_frames_short %ld <=1\n", c, reference_frames[c] - rx.decoded_model[c]);
        check(rx.decoded_model[c] + 1 >= reference_frames[c],
              "carrier " + std::to_string(c) + " with both antennas decoded " + std::to_string(rx.decoded_model[c]) +
                  " data frames, antenna 0 alone " + std::to_string(reference_frames[c]));
    }

    // Allow one frame, as for the independent receiver, because only one of the two may catch the first frame.
    for (int c = 0; c < carriers && options.port_reference; ++c) {
        const PortReference& entry = port_reference[c];
        const long combined = entry.planted ? entry.planted_frames : rx.decoded_model[c];
        const std::string independent =
            reference[c] ? std::to_string(reference_frames[c]) : std::string("not run");
        check(entry.decoder && combined + 1 >= entry.frames,
              "carrier " + std::to_string(c) + " with both antennas decoded " + std::to_string(combined) +
                  " data frames" + (entry.planted ? " (planted view)" : "") + ", the antenna 0 port alone " +
                  std::to_string(entry.frames) + ", the independent antenna 0 receiver " + independent);
    }
    check(rx.tc_tally.mismatched == 0, "RS422 frames equal the model's, " + std::to_string(rx.tc_tally.mismatched) +
                                           " differ");
    check(rx.bad_on_output == 0 && rx.unknown_on_output == 0 && rx.out_of_order == 0 && rx.partial_frames == 0,
          "no bad-CRC frame on RS422 (" + std::to_string(rx.bad_on_output) + "), no unknown frame (" +
              std::to_string(rx.unknown_on_output) + "), none out of order (" + std::to_string(rx.out_of_order) +
              "), no partial frame (" + std::to_string(rx.partial_frames) + ", " + std::to_string(rx.cut_frames) +
              " cut by a reset)");
    std::printf("tb_modem: %ld noise bursts of %llu words sent\n", ground->bursts(),
                static_cast<unsigned long long>(burst_words));
    long commands_decoded = 0;
    for (long count : rx.commands_model) commands_decoded += count;
    check(commands_decoded >= 1 || ground->commands_sent() == 0,
          "command frames decoded by the model: " + std::to_string(commands_decoded) + " of " +
              std::to_string(ground->commands_sent()) + " sent");
    for (int m = 0; m < 2; ++m) {
        const TransmitChannel& channel = tx[m];
        check(channel.compared > 10000 && channel.tally.mismatched == 0 && channel.late_frames == 0,
              "transmit channel " + std::to_string(m) + ": " + std::to_string(channel.compared) +
                  " samples equal to the model, " + std::to_string(channel.tally.mismatched) + " differ, " +
                  std::to_string(channel.alignments) + " alignments, " + std::to_string(channel.restarts) +
                  " restarts, " + std::to_string(channel.frames_in) + " telemetry frames taken, " +
                  std::to_string(channel.late_frames) + " taken after the model's frame start");
    }
    for (int i = 0; i < inputs; ++i)
        check(telemetry[i].frames_seen >= min_telemetry,
              "telemetry input " + std::to_string(i) + ": " + std::to_string(telemetry[i].frames_seen) +
                  " frames reached its modulator, last sequence " + std::to_string(telemetry[i].last_sequence));
    check(telemetry_tally.mismatched == 0,
          "telemetry frames equal the bits sent: " + std::to_string(telemetry_tally.matched) + " matched, " +
              std::to_string(telemetry_tally.mismatched) + " differ");
    check(nonzero_untrusted == 0, "zero transmit samples while the port is not trusted (" +
                                      std::to_string(nonzero_untrusted) + " nonzero)");
    upsets::finish();
    write_sites();
    std::printf("%d passed, %d failed\n", passed, failed);
    std::fflush(stdout);

    // leave here so that the summary stays the last line
    std::exit(failed != 0 ? 1 : 0);
}

}  // extern "C"
