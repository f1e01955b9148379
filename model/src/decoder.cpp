// Carrier decoder
#include "modem/decoder.hpp"

#include <algorithm>
#include <cmath>

namespace modem {

int combiner_weight_shift(unsigned larger_amp) {
    int top = 0;
    for (int bit = 0; bit < 12; ++bit)
        if ((larger_amp >> bit) & 1u) top = bit;
    return std::max(0, top - (combiner_weight_bits - 1));
}

int marker_sign(int symbol, int bit, int bits_per_symbol) {
    const int position = symbol * bits_per_symbol + bit;
    const unsigned word = marker_words[position / 32];
    return ((word >> (31 - position % 32)) & 1u) ? -1 : 1;
}

bool marker_passes(const MarkerMatch& match, int setting) {
    const int shift = (setting & marker_setting_mask) + 1;
    return match.magnitude >= marker_magnitude_floor && std::ldexp(match.disagreement, shift) <= match.magnitude;
}

template <class P>
Decoder<P>::Decoder(const DecoderConfig& config) : config_(config) {
    check_rows(config.rows);
    if (config.bits_per_symbol < 1 || config.bits_per_symbol > 3) throw std::invalid_argument("bits per symbol");
}

template <class P>
std::array<double, 3> Decoder<P>::combine(const std::array<int, 3>& a, unsigned amp_a, bool has_a,
                                          const std::array<int, 3>& b, unsigned amp_b, bool has_b) const {
    // weights from the larger amplitude
    const unsigned use_a = has_a ? amp_a : 0u;
    const unsigned use_b = has_b ? amp_b : 0u;
    const int shift = combiner_weight_shift(std::max(use_a, use_b));
    const double weight_a = P::qu(std::ldexp(use_a, -shift), 0, combiner_weight_bits, Round::floor, Over::wrap);
    const double weight_b = P::qu(std::ldexp(use_b, -shift), 0, combiner_weight_bits, Round::floor, Over::wrap);

    // weighted sum, scaled and saturated to the Viterbi input
    std::array<double, 3> out{};
    for (int i = 0; i < config_.bits_per_symbol; ++i) {
        const double sum = (has_a ? a[i] * weight_a : 0.0) + (has_b ? b[i] * weight_b : 0.0);
        double value = P::q(std::ldexp(sum, -config_.scale), 0, 14, Round::half_up, Over::wrap);
        if (P::fixed) value = std::clamp(value, -double(viterbi_soft_max), double(viterbi_soft_max));
        out[i] = value;
    }
    return out;
}

template <class P>
void Decoder<P>::branch_cycle(Branch& branch, const SoftInput& in, bool enabled, bool pop) {
    const bool usable = branch.usable;
    branch.usable = enabled && in.lock;
    branch.fresh = false;

    // flush an unusable branch
    if (!usable) {
        branch.queue.clear();
        branch.count = 0;
        return;
    }

    // a new head blocks the next cycle's choice
    const bool full = static_cast<int>(branch.queue.size()) >= combiner_queue_depth;
    const bool empty = branch.queue.empty();
    branch.fresh = pop;
    if (pop) branch.queue.pop_front();
    if (!in.valid) return;

    // assemble the symbol's bits
    if (in.first) {
        branch.assembling = Held{};
        branch.assembling.values[0] = in.value;
        branch.assembling.index = in.index & 0xFFFFu;
        branch.assembling.amp = in.amp & 0xFFFu;
        branch.assembling.skip = in.skip;
        branch.count = 1;
    } else if (branch.count >= 1 && branch.count < config_.bits_per_symbol) {
        branch.assembling.values[branch.count] = in.value;
        ++branch.count;
    } else {
        return;
    }

    if (branch.count == config_.bits_per_symbol) {
        branch.count = 0;
        if (full) {
            ++counters_.symbols_lost;
        } else {
            branch.queue.push_back(branch.assembling);
            if (empty) branch.fresh = true;
        }
    }
}

template <class P>
void Decoder<P>::cycle(const SoftInput& a, const SoftInput& b) {
    bool pop_a = false, pop_b = false, take_a = false, take_b = false;
    const bool none_usable = !branch_a_.usable && !branch_b_.usable;

    if (busy_) {
        // weight cycle, then one combined soft bit per cycle
        if (++mac_bit_ == config_.bits_per_symbol + 1) {
            busy_ = false;
            symbol(mac_values_, mac_gap_);
        }
    } else {
        // pair the queue heads
        const bool has_a = branch_a_.usable && !branch_a_.queue.empty();
        const bool has_b = branch_b_.usable && !branch_b_.queue.empty();
        bool consider_a = false, consider_b = false, aligned = false;
        if (branch_a_.fresh || branch_b_.fresh) {
            // wait for the registered head difference
        } else if (has_a && has_b) {
            const int difference = static_cast<int16_t>(branch_a_.queue.front().index - branch_b_.queue.front().index);
            const int side = difference > 0 ? 1 : difference < 0 ? -1 : 0;
            const bool close = std::abs(difference) <= combiner_close_window;
            const bool half = std::abs(difference) == combiner_half_symbol && later_ != -side;
            if (close || half) {
                take_a = take_b = true;
                aligned = close;
                if (side != 0) later_ = side;
            } else if (difference < 0) {
                consider_a = true;
            } else {
                consider_b = true;
            }

            // check sign agreement at half a symbol, turn the side on a poor window
            if (half) {
                const auto& values_a = branch_a_.queue.front().values;
                const auto& values_b = branch_b_.queue.front().values;
                for (int i = 0; i < config_.bits_per_symbol; ++i)
                    disagreements_ += (values_a[i] < 0) != (values_b[i] < 0);
                if (++checked_ == combiner_check_symbols) {
                    if (disagreements_ >= combiner_check_limit * config_.bits_per_symbol) later_ = -later_;
                    checked_ = 0;
                    disagreements_ = 0;
                }
            }
        } else if (has_a) {
            consider_a = !branch_b_.usable || static_cast<int>(branch_a_.queue.size()) >= combiner_lone_depth;
        } else if (has_b) {
            consider_b = !branch_a_.usable || static_cast<int>(branch_b_.queue.size()) >= combiner_lone_depth;
        }

        // A head that does not pair goes alone when the other branch missed
        // it, and is dropped as a repeat when a head consumed from there lies
        // within two steps. At exactly two it is dropped only when the later
        // branch is its own and its branch is not protected: a branch that
        // stayed against one that rejoined, otherwise the larger amplitude.
        auto unmatched = [&](const Held& head, unsigned last, bool known, int own_side, bool is_protected) {
            const int ahead = static_cast<int8_t>(head.index - last);
            return !known || ahead > combiner_half_symbol ||
                   (ahead == combiner_half_symbol && (is_protected || later_ != own_side));
        };
        const bool one_joined = joined_a_ != joined_b_;
        const bool protect_a = one_joined ? joined_b_ : stronger_a_;
        const bool protect_b = one_joined ? joined_a_ : stronger_b_;
        if (consider_a) {
            take_a = !branch_b_.usable || unmatched(branch_a_.queue.front(), last_b_, known_b_, 1, protect_a);
            pop_a = true;
        }
        if (consider_b) {
            take_b = !branch_a_.usable || unmatched(branch_b_.queue.front(), last_a_, known_a_, -1, protect_b);
            pop_b = true;
        }
        pop_a = pop_a || take_a;
        pop_b = pop_b || take_b;

        if (take_a || take_b) {
            const Held none;
            const Held& head_a = take_a ? branch_a_.queue.front() : none;
            const Held& head_b = take_b ? branch_b_.queue.front() : none;
            mac_values_ = combine(head_a.values, head_a.amp, take_a, head_b.values, head_b.amp, take_b);

            // flag a symbol that every branch with a head reached after lost samples
            const bool skipped_a = !has_a || branch_a_.queue.front().skip;
            const bool skipped_b = !has_b || branch_b_.queue.front().skip;
            mac_gap_ = gap_ || (skipped_a && skipped_b);
            busy_ = true;
            mac_bit_ = 0;
        }

        // remember the last head consumed from each branch
        if (pop_a) last_a_ = branch_a_.queue.front().index;
        if (pop_b) last_b_ = branch_b_.queue.front().index;
        known_a_ = pop_a || (known_a_ && !(pop_b && !has_a));
        known_b_ = pop_b || (known_b_ && !(pop_a && !has_b));

        // a branch rejoins after lost memory or a skip flag, until a close pair
        joined_a_ = (pop_b && !has_a) || (pop_a && branch_a_.queue.front().skip) || (joined_a_ && !aligned);
        joined_b_ = (pop_a && !has_b) || (pop_b && branch_b_.queue.front().skip) || (joined_b_ && !aligned);
    }
    if (!branch_a_.usable) known_a_ = false;
    if (!branch_b_.usable) known_b_ = false;
    if (!branch_a_.usable) joined_a_ = true;
    if (!branch_b_.usable) joined_b_ = true;

    // note a time without a usable branch, cleared by the next choice
    if (none_usable) gap_ = true;
    else if (take_a || take_b) gap_ = false;

    branch_cycle(branch_a_, a, config_.enable_a && !faint_a_, pop_a);
    branch_cycle(branch_b_, b, config_.enable_b && !faint_b_, pop_b);

    // compare the latest amplitudes against the other branch while it is locked
    stronger_a_ = latest_a_ > latest_b_;
    stronger_b_ = latest_b_ > latest_a_;
    const bool other_a = config_.enable_a && a.lock;
    const bool other_b = config_.enable_b && b.lock;
    faint_a_ = other_b && (latest_a_ < (latest_b_ >> combiner_faint_shift) ||
                           (faint_a_ && latest_a_ < (latest_b_ >> combiner_strong_shift)));
    faint_b_ = other_a && (latest_b_ < (latest_a_ >> combiner_faint_shift) ||
                           (faint_b_ && latest_b_ < (latest_a_ >> combiner_strong_shift)));
    if (a.valid && a.first) latest_a_ = a.amp & 0xFFFu;
    if (b.valid && b.first) latest_b_ = b.amp & 0xFFFu;
}

template <class P>
void Decoder<P>::symbol(const std::array<double, 3>& values, bool gap) {
    const int bits_per_symbol = config_.bits_per_symbol;
    for (int i = 0; i < bits_per_symbol; ++i) combined_.push_back(values[i]);

    // Correlate the last 32 symbols with the marker, and sum their magnitudes.
    // A flagged symbol empties the window and takes no part in it.
    if (gap) {
        history_.clear();
    } else {
        history_.push_back(values);
        if (history_.size() > marker_symbols) history_.pop_front();
    }
    const bool full = history_.size() == marker_symbols;
    MarkerMatch match;
    for (int j = 0; full && j < marker_symbols; ++j)
        for (int i = 0; i < bits_per_symbol; ++i) {
            const double term = marker_sign(j, i, bits_per_symbol) * history_[j][i];
            match.magnitude += std::abs(term);
            if (term < 0) match.disagreement -= term;
        }
    match.correlation = match.magnitude - 2 * match.disagreement;
    const double correlation = match.correlation;
    match_ = match;

    // Return to search on a symbol whose predecessors are missing from every
    // branch, because the frame count no longer holds.
    if (gap && sync_ != Sync::search) {
        ++counters_.sync_losses;
        sync_ = Sync::search;
        return;
    }

    // frame sync with flywheel
    const int data_symbols = coded_bits(config_.rows) / bits_per_symbol;
    switch (sync_) {
    case Sync::search:
        if (full && marker_passes(match, config_.acquire_threshold)) {
            last_correlation_ = static_cast<int>(std::floor(correlation));
            ++counters_.acquisitions;
            sync_ = Sync::data;
            sync_count_ = 0;
            misses_ = 0;
            received_.clear();
        }
        break;
    case Sync::data:
        for (int i = 0; i < bits_per_symbol; ++i) received_.push_back(values[i]);
        if (++sync_count_ == data_symbols) {
            decode_frame();
            sync_ = Sync::marker;
            sync_count_ = 0;
        }
        break;
    case Sync::marker:
        if (++sync_count_ == marker_symbols) {
            last_correlation_ = static_cast<int>(std::floor(correlation));
            sync_count_ = 0;
            received_.clear();
            if (marker_passes(match, config_.flywheel_threshold)) {
                misses_ = 0;
                sync_ = Sync::data;
            } else if (misses_ >= config_.flywheel_misses) {
                ++counters_.sync_losses;
                sync_ = Sync::search;
            } else {
                ++misses_;
                sync_ = Sync::data;
            }
        }
        break;
    }
}

template <class P>
void Decoder<P>::decode_frame() {
    const int rows = config_.rows;
    Viterbi<P> viterbi;
    viterbi_inputs_.push_back(deinterleave(received_, rows));
    const Bits decoded = viterbi.decode(viterbi_inputs_.back());
    const DecodedFrame frame = check_frame(decoded, rows);
    const bool fill = ((frame.header >> 12) & 3u) == static_cast<unsigned>(FrameType::fill);

    // payload bit errors against the local PRBS
    if (config_.ber_enable && !fill) {
        const uint64_t bits = checker_.bits();
        const uint64_t errors = checker_.errors();
        for (uint8_t bit : frame.payload) checker_.bit(bit);
        counters_.ber_bits += checker_.bits() - bits;
        counters_.ber_errors += checker_.errors() - errors;
    }

    if (!frame.crc_ok) {
        ++counters_.frames_bad;
        return;
    }
    ++counters_.frames_good;
    if (!fill) frames_.push_back(frame_words(frame.header, frame.payload));
}

template class Decoder<Fixed>;
template class Decoder<Float>;

}  // namespace modem
