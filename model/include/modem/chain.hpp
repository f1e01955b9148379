// Transmit and receive chains
#pragma once
#include <algorithm>
#include <array>
#include <cmath>
#include <complex>
#include <cstdint>
#include <deque>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "modem/channel.hpp"
#include "modem/ddc.hpp"
#include "modem/decoder.hpp"
#include "modem/demod.hpp"
#include "modem/fixed.hpp"
#include "modem/frame.hpp"
#include "modem/modulator.hpp"

namespace modem {

enum class Waveform { dqpsk = 0, dsdqpsk = 1, cpfsk = 2 };

inline Waveform waveform_from_name(const std::string& name) {
    if (name == "dqpsk") return Waveform::dqpsk;
    if (name == "dsdqpsk") return Waveform::dsdqpsk;
    if (name == "cpfsk") return Waveform::cpfsk;
    throw std::invalid_argument("unknown mode " + name);
}

inline const char* waveform_name(Waveform mode) {
    switch (mode) {
    case Waveform::dqpsk: return "dqpsk";
    case Waveform::dsdqpsk: return "dsdqpsk";
    default: return "cpfsk";
    }
}

constexpr double loop_clock = 90e6;

// One carrier's settings, shared by both ends of a link
struct CarrierConfig {
    Waveform mode = Waveform::dqpsk;
    unsigned rate_code = 0;       // 2 M / 2^code symbols or chips per second
    int rows = rows_max;
    double carrier_hz = 3e6;
    uint32_t code = 0xB2;         // bit 0 first
    int chips = 8;
    bool prbs = true;
    unsigned tx_gain = 2048;
    int soft_shift = 8;
    int decoder_scale = 7;
};

// Soft-bit scaling per mode with the receive rms at 0.25 of full scale. The mean
// Viterbi input stays near 3 to 5 from the 1e-5 point up to 15 dB, where the fixed
// model rarely clips, so its float twin sees the same levels. When several
// equal carriers share the port, each is weaker, so the soft shift drops by one
// for every factor of 4 in their number.
inline CarrierConfig carrier_for(Waveform mode, int sharing = 1) {
    CarrierConfig carrier;
    carrier.mode = mode;
    carrier.soft_shift = mode == Waveform::dsdqpsk ? 7 : 6;
    carrier.decoder_scale = mode == Waveform::dsdqpsk ? 8 : 7;
    for (int count = sharing; count >= 4; count /= 4) --carrier.soft_shift;
    return carrier;
}

inline int bits_per_symbol(Waveform mode) { return mode == Waveform::cpfsk ? 1 : 2; }
inline double chip_rate(const CarrierConfig& carrier) { return 2e6 / (1 << carrier.rate_code); }

inline double symbol_rate(const CarrierConfig& carrier) {
    return chip_rate(carrier) / (carrier.mode == Waveform::dsdqpsk ? carrier.chips : 1);
}

inline double carrier_information_rate(const CarrierConfig& carrier) {
    return symbol_rate(carrier) * bits_per_symbol(carrier.mode) * 0.5;
}

inline int samples_per_frame(const CarrierConfig& carrier) {
    const int chips = carrier.mode == Waveform::dsdqpsk ? carrier.chips : 1;
    return frame_symbols(carrier.rows, bits_per_symbol(carrier.mode)) * chips * 16 * (1 << carrier.rate_code);
}

// Register values of each unit for a carrier
inline ModConfig modulator_config(const CarrierConfig& carrier) {
    ModConfig config;
    config.mode = static_cast<unsigned>(carrier.mode);
    config.rate = carrier.rate_code;
    config.prbs = carrier.prbs;
    config.rows = static_cast<unsigned>(carrier.rows);
    config.frequency = mod_frequency_word(carrier.carrier_hz);
    config.gain = carrier.tx_gain;
    config.code = carrier.code;
    config.code_length = static_cast<unsigned>(carrier.chips);
    return config;
}

inline DdcConfig ddc_config(const CarrierConfig& carrier) {
    DdcConfig config;
    config.frequency = ddc_frequency_word(carrier.carrier_hz);
    config.decimation = carrier.rate_code;
    return config;
}

inline DemodConfig demod_config(const CarrierConfig& carrier) {
    DemodConfig config;
    config.mode = static_cast<DemodMode>(static_cast<int>(carrier.mode));
    config.code = carrier.code;
    config.code_length = carrier.chips;
    config.soft_shift = carrier.soft_shift;
    return config;
}

inline DecoderConfig decoder_config(const CarrierConfig& carrier, bool use_b) {
    DecoderConfig config;
    config.enable_b = use_b;
    config.bits_per_symbol = bits_per_symbol(carrier.mode);
    config.rows = carrier.rows;
    config.ber_enable = carrier.prbs;
    config.scale = carrier.decoder_scale;

    // C >= 7/8 E in search at 1 bit per symbol and 3/4 E above, C >= E / 2 at a marker
    config.acquire_threshold = config.bits_per_symbol == 1 ? 3 : 2;
    config.flywheel_threshold = 1;
    return config;
}

// Sample port quantization, 12 bits in the fixed policy
template <class P>
double port_sample(double value) {
    return P::fixed ? sample_code(value) / 2048.0 : value;
}

// Down-converter, demodulator and decoder for one carrier on both antennas
template <class P>
class Receiver {
public:
    Receiver(const CarrierConfig& carrier, bool use_b)
        : carrier_(carrier),
          use_b_(use_b),
          ddc_{Ddc<P>(ddc_config(carrier)), Ddc<P>(ddc_config(carrier))},
          demod_{Demod<P>(demod_config(carrier)), Demod<P>(demod_config(carrier))},
          decoder_(decoder_config(carrier, use_b)),
          cycles_per_output_(loop_clock * (4 << carrier.rate_code) / sample_rate) {}

    // One 32 MS/s sample period, antenna values v/2048
    void push(uint32_t index, Complex antenna0, Complex antenna1) {
        const Complex in[antennas] = {antenna0, antenna1};
        bool produced = false;
        for (int a = 0; a < antennas; ++a) {
            if (a == 1 && !use_b_) continue;
            const auto out = ddc_[a].step(index & 0xFFFFFFu, in[a].real(), in[a].imag());
            if (!out) continue;
            produced = true;
            bits_.clear();
            demod_[a].push(out->i, out->q, static_cast<uint16_t>(out->index), false, bits_);
            for (const SoftBit& bit : bits_) pending_[a].push_back(bit);
        }
        if (produced) run_cycles();
    }

    Decoder<P>& decoder() { return decoder_; }
    Demod<P>& demod(int antenna) { return demod_[antenna]; }
    const CarrierConfig& carrier() const { return carrier_; }

private:
    // Present soft bits one per loop cycle for the time of one down-converter output
    void run_cycles() {
        credit_ += cycles_per_output_;
        while (credit_ >= 1.0) {
            credit_ -= 1.0;
            SoftInput port[antennas];
            for (int a = 0; a < antennas; ++a) {
                port[a].lock = lock_[a];
                if (pending_[a].empty()) continue;
                const SoftBit bit = pending_[a].front();
                pending_[a].pop_front();
                lock_[a] = bit.lock;
                port[a].valid = true;
                port[a].first = bit.first;
                port[a].value = static_cast<int>(std::lround(bit.value));
                port[a].index = bit.index;
                // keep the float twin's amplitude inside the 12-bit port field
                port[a].amp = static_cast<unsigned>(std::min(4095L, std::lround(bit.amp)));
                port[a].lock = bit.lock;
            }
            decoder_.cycle(port[0], port[1]);
        }
    }

    CarrierConfig carrier_;
    bool use_b_;
    Ddc<P> ddc_[antennas];
    Demod<P> demod_[antennas];
    Decoder<P> decoder_;
    double cycles_per_output_;
    double credit_ = 0.0;
    std::vector<SoftBit> bits_;
    std::deque<SoftBit> pending_[antennas];
    bool lock_[antennas] = {false, false};
};

// Mean output power of a modulator after its start-up, measured on a copy
template <class P>
double transmit_power(const CarrierConfig& carrier) {
    Modulator<P> modulator(modulator_config(carrier));
    const int skip = samples_per_frame(carrier) / 4;
    const int count = samples_per_frame(carrier);
    double sum = 0.0;
    for (int n = 0; n < skip + count; ++n) {
        const Complex sample = modulator.next();
        if (n >= skip) sum += std::norm(sample);
    }
    return sum / count;
}

// One carrier from modulator through the channel to the decoder
struct LinkConfig {
    CarrierConfig carrier;
    double ebn0_db = 10.0;
    bool noise = true;
    double carrier_offset_hz = 0.0;
    double drift_hz_per_s = 0.0;
    double rate_offset_ppm = 0.0;
    std::array<PathConfig, antennas> path;
    bool use_b = false;
    double rx_rms = 0.25;
    uint64_t seed = 1;
};

template <class P>
class Link {
public:
    explicit Link(const LinkConfig& config)
        : config_(config),
          power_(transmit_power<P>(config.carrier)),
          channel_config_(make_channel(config, power_)),
          carrier_(config.carrier),
          modulator_(modulator_config(carrier_)),
          channel_(channel_config_),
          receiver_(carrier_, config.use_b) {}

    // Advance one transmitted sample and deliver what the channel releases
    void step() {
        channel_.push(0, modulator_.next());
        while (channel_.ready()) {
            const auto rx = channel_.pull();
            receiver_.push(index_++, {port_sample<P>(rx[0].real()), port_sample<P>(rx[0].imag())},
                           {port_sample<P>(rx[1].real()), port_sample<P>(rx[1].imag())});
        }
    }

    Modulator<P>& modulator() { return modulator_; }
    Receiver<P>& receiver() { return receiver_; }
    Decoder<P>& decoder() { return receiver_.decoder(); }
    const CarrierConfig& carrier() const { return carrier_; }
    double power() const { return power_; }
    const Channel& channel() const { return channel_; }

private:
    static ChannelConfig make_channel(const LinkConfig& config, double power) {
        ChannelConfig channel;
        TransmitterConfig tx;
        tx.carrier_offset_hz = config.carrier_offset_hz;
        tx.drift_hz_per_s = config.drift_hz_per_s;
        tx.rate_offset_ppm = config.rate_offset_ppm;
        tx.power = power;
        tx.path = config.path;
        channel.transmitters.push_back(tx);
        channel.noise = config.noise;
        channel.ebn0_db = config.ebn0_db;
        channel.information_rate = carrier_information_rate(config.carrier);
        channel.rx_rms = config.rx_rms;
        channel.seed = config.seed;
        return channel;
    }

    LinkConfig config_;
    double power_;
    ChannelConfig channel_config_;
    CarrierConfig carrier_;
    Modulator<P> modulator_;
    Channel channel_;
    Receiver<P> receiver_;
    uint32_t index_ = 0;
};

// Four carriers on both antennas as the sample port sees them
template <class P>
class CompositeSource {
public:
    CompositeSource(const std::array<CarrierConfig, 4>& carriers, const ChannelConfig& channel)
        : channel_(channel) {
        if (channel.transmitters.size() != carriers.size()) throw std::invalid_argument("one transmitter per carrier");
        for (const CarrierConfig& carrier : carriers)
            modulators_.push_back(std::make_unique<Modulator<P>>(modulator_config(carrier)));
    }

    // Carriers at the composite frequencies with equal power, for a given Eb/N0 of carrier 0
    static ChannelConfig default_channel(const std::array<CarrierConfig, 4>& carriers, double ebn0_db, uint64_t seed) {
        ChannelConfig channel;
        for (const CarrierConfig& carrier : carriers) {
            TransmitterConfig tx;
            tx.power = transmit_power<P>(carrier);
            channel.transmitters.push_back(tx);
        }
        channel.ebn0_db = ebn0_db;
        channel.information_rate = carrier_information_rate(carriers[0]);
        channel.seed = seed;
        return channel;
    }

    Modulator<P>& modulator(int carrier) { return *modulators_.at(carrier); }

    // Next sample period: the port word and the antenna values v/2048
    void next(uint64_t& word, Complex& antenna0, Complex& antenna1) {
        while (!channel_.ready())
            for (size_t c = 0; c < modulators_.size(); ++c) channel_.push(static_cast<int>(c), modulators_[c]->next());
        const auto rx = channel_.pull();
        antenna0 = {port_sample<P>(rx[0].real()), port_sample<P>(rx[0].imag())};
        antenna1 = {port_sample<P>(rx[1].real()), port_sample<P>(rx[1].imag())};
        word = sample_word(rx[0], rx[1]);
    }

private:
    Channel channel_;
    std::vector<std::unique_ptr<Modulator<P>>> modulators_;
};

// Four receivers on the shared sample stream
template <class P>
class CompositeReceiver {
public:
    explicit CompositeReceiver(const std::array<CarrierConfig, 4>& carriers) {
        for (const CarrierConfig& carrier : carriers) receivers_.push_back(std::make_unique<Receiver<P>>(carrier, true));
    }

    void push(uint32_t index, Complex antenna0, Complex antenna1) {
        for (auto& receiver : receivers_) receiver->push(index, antenna0, antenna1);
    }

    Receiver<P>& receiver(int carrier) { return *receivers_.at(carrier); }

private:
    std::vector<std::unique_ptr<Receiver<P>>> receivers_;
};

}  // namespace modem
