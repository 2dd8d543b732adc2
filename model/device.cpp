// System block, DAC channels, trips and capture around the three cores
#include "device.h"

namespace kh {

namespace {

constexpr uint32_t kId = 0x4B48494C;
constexpr uint32_t kVersion = 1;

constexpr uint32_t kSysId = 0x000, kSysVersion = 0x004, kSysBootCount = 0x008;
constexpr uint32_t kSysControl = 0x00C, kSysStatus = 0x010, kSysHeartbeat = 0x014;
constexpr uint32_t kSysHeartbeatSteps = 0x018, kSysStepCount = 0x01C;

constexpr uint32_t kDacBase = 0x020000;
constexpr uint32_t kTripBase = 0x020400;
constexpr uint32_t kCaptureBase = 0x030000;
constexpr uint32_t kCoreBase = 0x100000;
constexpr uint32_t kCoreSpan = 0x100000;

constexpr uint32_t kControlEnter = 1, kControlLeave = 2, kControlReset = 1u << 8;

}  // namespace

void Device::power_on()
{
    for (auto &core : cores_) {
        core.reset();
        core.clear_tables();
    }
    channels_ = {};
    trips_ = {};
    capture_select_ = {};
    late_fault_pending_ = {};
    boot_count_ = 1;
    step_count_ = 0;
    heartbeat_steps_ = 0;
    heartbeat_count_ = 0;
    causes_ = 0;
    conditions_ = 0;
}

void Device::reset_solver_control()
{
    boot_count_++;
    step_count_ = 0;
    heartbeat_count_ = 0;
    late_fault_pending_ = {};
    for (auto &core : cores_)
        core.halt();
}

void Device::reset_configuration()
{
    reset_solver_control();
    for (auto &core : cores_) {
        core.reset();
        core.set_blocked(safe_state());
    }
    channels_ = {};
    trips_ = {};
    capture_select_ = {};
    heartbeat_steps_ = 0;
}

void Device::enter_safe_state(uint32_t cause)
{
    causes_ |= cause;
    for (auto &core : cores_) {
        core.halt();
        core.set_blocked(true);
    }
}

bool Device::heartbeat_expired() const
{
    return heartbeat_steps_ != 0 && heartbeat_count_ >= heartbeat_steps_;
}

void Device::set_conditions(uint32_t causes)
{
    causes &= kExternalCauses;
    uint32_t rising = causes & ~conditions_;
    conditions_ = causes;
    if (rising & (kCausePllA | kCauseClockMonitor))
        reset_solver_control();
    if (causes)
        enter_safe_state(causes);
}

// Registers

bool Device::write(uint32_t address, uint32_t data)
{
    address &= 0xFFFFFC;

    if (address >= kCoreBase) {
        int c = (address - kCoreBase) / kCoreSpan;
        if (c >= kCores)
            return false;
        return cores_[c].write((address - kCoreBase) % kCoreSpan, data);
    }

    if (address == kSysControl) {
        if (data & kControlReset)
            reset_configuration();
        if ((data & kControlLeave) && conditions_ == 0 && !heartbeat_expired()) {
            causes_ = 0;
            for (auto &core : cores_)
                core.set_blocked(false);
        }
        if (data & kControlEnter)
            enter_safe_state(kCauseCommand);
        return false;
    }
    if (address == kSysHeartbeat) {
        heartbeat_count_ = 0;
        return false;
    }
    if (address == kSysHeartbeatSteps) {
        heartbeat_steps_ = data;
        heartbeat_count_ = 0;
        return false;
    }

    if (address >= kDacBase && address < kDacBase + 0x20 * kDacChannels) {
        Channel &channel = channels_[(address - kDacBase) / 0x20];
        switch ((address - kDacBase) % 0x20) {
        case 0x0: channel.select = data & 0xFF; break;
        case 0x4: channel.gain = data & 0x3FFFFFF; break;
        case 0x8: channel.offset = data & 0x3FFFFFF; break;
        case 0xC: channel.safe_code = data & 0x3FFF; break;
        default: break;
        }
        return false;
    }
    if (address >= kTripBase && address < kTripBase + 0x10 * kTrips) {
        Trip &trip = trips_[(address - kTripBase) / 0x10];
        switch ((address - kTripBase) % 0x10) {
        case 0x0: trip.enable = data & 0x1F; break;
        case 0x4: trip.signal = data & 0xFF; break;
        case 0x8: trip.upper = data & 0x3FFFFFF; break;
        case 0xC: trip.lower = data & 0x3FFFFFF; break;
        default: break;
        }
        return false;
    }
    if (address >= kCaptureBase && address < kCaptureBase + 4 * kCaptureSignals) {
        capture_select_[(address - kCaptureBase) / 4] = data & 0xFF;
        return false;
    }
    return false;
}

uint32_t Device::read(uint32_t address, bool *error) const
{
    if (error)
        *error = false;
    address &= 0xFFFFFC;

    if (address >= kCoreBase) {
        int c = (address - kCoreBase) / kCoreSpan;
        if (c >= kCores)
            return 0;
        uint32_t offset = (address - kCoreBase) % kCoreSpan;
        if (error && cores_[c].read_refused(offset))
            *error = true;
        return cores_[c].read(offset);
    }

    switch (address) {
    case kSysId: return kId;
    case kSysVersion: return kVersion;
    case kSysBootCount: return boot_count_;
    case kSysStatus: {
        uint32_t locked = ((conditions_ & kCausePllA) ? 0 : 1u << 16) |
                          ((conditions_ & kCausePllB) ? 0 : 1u << 17);
        return (safe_state() ? 1u : 0u) | causes_ | locked;
    }
    case kSysHeartbeatSteps: return heartbeat_steps_;
    case kSysStepCount: return step_count_;
    default: break;
    }

    if (address >= kDacBase && address < kDacBase + 0x20 * kDacChannels) {
        const Channel &channel = channels_[(address - kDacBase) / 0x20];
        switch ((address - kDacBase) % 0x20) {
        case 0x0: return channel.select;
        case 0x4: return channel.gain;
        case 0x8: return channel.offset;
        case 0xC: return channel.safe_code;
        case 0x10: return channel.code;
        default: return 0;
        }
    }
    if (address >= kTripBase && address < kTripBase + 0x10 * kTrips) {
        const Trip &trip = trips_[(address - kTripBase) / 0x10];
        switch ((address - kTripBase) % 0x10) {
        case 0x0: return trip.enable;
        case 0x4: return trip.signal;
        case 0x8: return trip.upper;
        default: return trip.lower;
        }
    }
    if (address >= kCaptureBase && address < kCaptureBase + 4 * kCaptureSignals)
        return capture_select_[(address - kCaptureBase) / 4];
    return 0;
}

Word Device::selected_value(uint32_t select) const
{
    int c = (select >> 6) & 3;
    return c < kCores ? cores_[c].signal(select & 63) : 0;
}

// The step

DeviceStep Device::step(uint64_t gates)
{
    DeviceStep out;

    // Safe-state causes seen at the step boundary
    if (conditions_)
        enter_safe_state(conditions_);
    if (heartbeat_expired())
        enter_safe_state(kCauseHeartbeat);
    out.safe_state = safe_state();

    CoreStep steps[kCores];
    for (int c = 0; c < kCores; c++) {
        steps[c] = cores_[c].step(gates);
        if (steps[c].stepped)
            out.cores_stepped |= 1u << c;
    }

    // DAC channels: y and w of this step, j as it was when the step began
    for (int ch = 0; ch < kDacChannels; ch++) {
        Channel &channel = channels_[ch];
        int c = (channel.select >> 6) & 3;
        int signal = channel.select & 63;
        bool write = true;
        if (safe_state() || (c < kCores && late_fault_pending_[c])) {
            channel.code = channel.safe_code;
        } else if (c < kCores && steps[c].stepped) {
            const CoreStep &s = steps[c];
            if (s.early_fault) {
                channel.code = channel.safe_code;
            } else {
                Word value = 0;
                if (signal < kOutputs)
                    value = s.y[signal];
                else if (signal < kOutputs + kUnknowns)
                    value = s.w[signal - kOutputs];
                else if (signal >= 32)
                    value = s.j_start[signal - 32];
                channel.code = dac_code(value, operand_register(channel.gain),
                                        operand_register(channel.offset));
            }
        } else {
            write = false;
        }
        if (write)
            out.dac_written |= 1u << ch;
        out.dac_code[ch] = uint16_t(channel.code);
    }
    for (int c = 0; c < kCores; c++)
        late_fault_pending_[c] = steps[c].stepped && steps[c].fault_code && !steps[c].early_fault;

    // Capture record
    for (int i = 0; i < kCaptureSignals; i++) {
        uint32_t select = capture_select_[i];
        int c = (select >> 6) & 3;
        if (c < kCores && cores_[c].faulted())
            out.capture[i] = 0x7FC00000u | cores_[c].fault_code();
        else
            out.capture[i] = rne24(selected_value(select));
    }

    // Trip lines
    for (int t = 0; t < kTrips; t++) {
        const Trip &trip = trips_[t];
        bool level = safe_state();
        for (int c = 0; c < kCores; c++)
            level |= ((trip.enable >> (1 + c)) & 1) && cores_[c].faulted();
        if (trip.enable & 16) {
            Word value = selected_value(trip.signal);
            level |= compare_words(value, operand_register(trip.upper)) > 0 ||
                     compare_words(value, operand_register(trip.lower)) < 0;
        }
        if (level)
            out.trips |= 1u << t;
    }

    for (int c = 0; c < kCores; c++)
        out.core_status[c] = cores_[c].status();
    if (!(conditions_ & (kCausePllA | kCauseClockMonitor))) {
        step_count_++;
        heartbeat_count_++;
    }
    return out;
}

}  // namespace kh
