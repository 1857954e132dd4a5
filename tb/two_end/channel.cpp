#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "svdpi.h"

namespace {

using Complex = std::complex<double>;

constexpr double kPi = 3.14159265358979323846;
constexpr int kHistory = 1 << 16;
constexpr int kLowpassTaps = 31;
constexpr int kLowpassDelay = kLowpassTaps / 2;
constexpr int kHalf = 8;
constexpr int kKernel = 2 * kHalf;
constexpr int kFractions = 1024;
constexpr int kPaths = 4;
constexpr int kOscillators = 4;
constexpr double kPhaseRate = 28.0e6;

// every path is delayed by this many words more, so that the kernel of the direct path stays causal
constexpr int kBulk = kHalf;
constexpr int kGroupDelay = kLowpassDelay + kBulk;

double bessel_i0(double x) {
  double sum = 1.0, term = 1.0;
  for (int k = 1; k < 60; k++) {
    term *= (x / (2.0 * k)) * (x / (2.0 * k));
    sum += term;
  }
  return sum;
}

double sinc(double x) { return x == 0.0 ? 1.0 : std::sin(kPi * x) / (kPi * x); }

// taps at offsets -7 to +8 from floor(t) giving the band-limited value at t, as resampler_kernel of if_channel
struct Kernel {
  std::vector<double> rows;

  Kernel() : rows((kFractions + 1) * kKernel) {
    const double beta = 12.0;
    for (int f = 0; f <= kFractions; f++) {
      double fraction = static_cast<double>(f) / kFractions;
      double total = 0.0;
      for (int j = 0; j < kKernel; j++) {
        double x = (j - kHalf + 1) - fraction;
        double inside = 1.0 - (x / kHalf) * (x / kHalf);
        double window = inside > 0.0 ? bessel_i0(beta * std::sqrt(inside)) / bessel_i0(beta) : 0.0;
        rows[f * kKernel + j] = sinc(x) * window;
        total += rows[f * kKernel + j];
      }
      for (int j = 0; j < kKernel; j++) rows[f * kKernel + j] /= total;
    }
  }

  void taps(double fraction, double *out) const {
    double place = fraction * kFractions;
    int below = static_cast<int>(place);
    if (below >= kFractions) below = kFractions - 1;
    double weight = place - below;
    const double *low = &rows[below * kKernel];
    const double *high = &rows[(below + 1) * kKernel];
    for (int j = 0; j < kKernel; j++) out[j] = low[j] + weight * (high[j] - low[j]);
  }
};

const Kernel &kernel() {
  static Kernel instance;
  return instance;
}

struct Path {
  int lag;
  Complex taps[kKernel];
};

struct Direction {
  bool ready = false;

  // settings from the parameter file
  std::vector<Path> paths[2][2];
  double tx_offset_hz[2] = {0.0, 0.0};
  double rx_offset_hz[2] = {0.0, 0.0};
  double propagation_ps = 0.0;
  double noise_rms = 0.0;
  double adc_rms = 0.25;
  double scale = 1.0;
  std::vector<float> phase[kOscillators];
  std::mt19937_64 random;
  std::normal_distribution<double> normal{0.0, 1.0};

  // state
  std::vector<double> times = std::vector<double>(kHistory);
  std::vector<Complex> received[2] = {std::vector<Complex>(kHistory), std::vector<Complex>(kHistory)};
  std::vector<Complex> mixed[2] = {std::vector<Complex>(kHistory), std::vector<Complex>(kHistory)};
  std::vector<Complex> baseband[2] = {std::vector<Complex>(kHistory), std::vector<Complex>(kHistory)};
  int64_t words = 0;
  int64_t cursor[2] = {0, 0};
  int64_t samples[2] = {0, 0};
  int64_t clipped[2] = {0, 0};
  int64_t short_reads = 0;
  int64_t silent[2] = {0, 0};
};

Direction directions[2];
double lowpass[kLowpassTaps];

double oscillator(const Direction &d, int which, double seconds) {
  const std::vector<float> &sequence = d.phase[which];
  if (sequence.empty()) return 0.0;
  double place = seconds * kPhaseRate;
  double whole = std::floor(place);
  int64_t length = static_cast<int64_t>(sequence.size());
  int64_t index = static_cast<int64_t>(whole) % length;
  if (index < 0) index += length;
  double weight = place - whole;
  return sequence[index] + weight * (sequence[(index + 1) % length] - sequence[index]);
}

void make_lowpass() {
  // half-band low-pass with a gain of 2, so that the down-mixed real word gives the complex baseband
  const double beta = 8.0;
  for (int n = 0; n < kLowpassTaps; n++) {
    double x = n - kLowpassDelay;
    double inside = 1.0 - (x / kLowpassDelay) * (x / kLowpassDelay);
    lowpass[n] = sinc(x / 2.0) * bessel_i0(beta * std::sqrt(inside > 0.0 ? inside : 0.0)) / bessel_i0(beta);
  }
}

void fail(const std::string &text) {
  std::fprintf(stderr, "%%Error: channel: %s\n", text.c_str());
  std::exit(2);
}

void load(const std::string &path) {
  std::ifstream file(path);
  if (!file) fail("cannot open " + path);
  make_lowpass();
  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    line_number++;
    std::istringstream fields(line);
    std::string key;
    int index;
    if (!(fields >> key) || key[0] == '#') continue;
    if (!(fields >> index) || index < 0 || index > 1) fail("bad direction on line " + std::to_string(line_number));
    Direction &d = directions[index];
    bool ok = true;
    if (key == "path") {
      int r, t;
      double delay, re, im;
      ok = static_cast<bool>(fields >> r >> t >> delay >> re >> im) && r >= 0 && r < 2 && t >= 0 && t < 2;
      if (ok) {
        // a fractional delay of D words is the kernel at fraction ceil(D) - D around lag ceil(D)
        double total = kBulk + delay;
        double whole = std::ceil(total);
        double taps[kKernel];
        kernel().taps(whole - total, taps);
        Path p;
        p.lag = static_cast<int>(whole) + kHalf - 1;
        for (int j = 0; j < kKernel; j++) p.taps[j] = Complex(re, im) * taps[j];
        d.paths[r][t].push_back(p);
      }
    } else if (key == "tx_offset_hz") {
      ok = static_cast<bool>(fields >> d.tx_offset_hz[0] >> d.tx_offset_hz[1]);
    } else if (key == "rx_offset_hz") {
      ok = static_cast<bool>(fields >> d.rx_offset_hz[0] >> d.rx_offset_hz[1]);
    } else if (key == "propagation_ps") {
      ok = static_cast<bool>(fields >> d.propagation_ps);
    } else if (key == "noise_rms") {
      ok = static_cast<bool>(fields >> d.noise_rms);
    } else if (key == "adc_rms") {
      ok = static_cast<bool>(fields >> d.adc_rms);
    } else if (key == "scale") {
      ok = static_cast<bool>(fields >> d.scale);
    } else if (key == "seed") {
      uint64_t seed;
      ok = static_cast<bool>(fields >> seed);
      if (ok) d.random.seed(seed);
    } else if (key == "phase") {
      int which;
      int64_t length;
      std::string name;
      ok = static_cast<bool>(fields >> which >> length >> name) && which >= 0 && which < kOscillators;
      if (ok) {
        std::ifstream data(name, std::ios::binary);
        if (!data) fail("cannot open " + name);
        d.phase[which].resize(length);
        data.read(reinterpret_cast<char *>(d.phase[which].data()), length * sizeof(float));
        if (data.gcount() != static_cast<std::streamsize>(length * sizeof(float)))
          fail("short phase-noise file " + name);
      }
    } else if (key == "ready") {
      d.ready = true;
    } else {
      fail("unknown key " + key + " on line " + std::to_string(line_number));
    }
    if (!ok) fail("unparsed line " + std::to_string(line_number) + ": " + line);
  }
  for (int index = 0; index < 2; index++) {
    if (!directions[index].ready) fail("direction " + std::to_string(index) + " not complete in " + path);
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < 2; t++)
        if (directions[index].paths[r][t].size() != kPaths) fail("direction " + std::to_string(index) + " lacks paths");
  }
}

}  // namespace

extern "C" int channel_open(const char *path) {
  load(path);
  return 0;
}

extern "C" void channel_dac(int direction, double time_ps, int word_a, int word_b) {
  Direction &d = directions[direction & 1];
  int64_t n = d.words++;
  int slot = static_cast<int>(n & (kHistory - 1));
  d.times[slot] = time_ps;

  // down-mix by exp(-j pi n / 2), low-pass and transmit oscillators
  static const Complex turn[4] = {Complex(1, 0), Complex(0, -1), Complex(-1, 0), Complex(0, 1)};
  int words[2] = {static_cast<int16_t>(word_a), static_cast<int16_t>(word_b)};
  double seconds = time_ps * 1.0e-12;
  for (int t = 0; t < 2; t++) {
    d.mixed[t][slot] = static_cast<double>(words[t]) * turn[n & 3];
    Complex sum = 0.0;
    for (int k = 0; k < kLowpassTaps && k <= n; k++) {
      if (lowpass[k] == 0.0) continue;
      sum += lowpass[k] * d.mixed[t][(n - k) & (kHistory - 1)];
    }
    double angle = oscillator(d, t, seconds) + 2.0 * kPi * d.tx_offset_hz[t] * seconds;
    d.baseband[t][slot] = sum * std::polar(1.0, angle);
  }

  // the 2x2 channel with its path delays
  for (int r = 0; r < 2; r++) {
    Complex sum = 0.0;
    for (int t = 0; t < 2; t++)
      for (const Path &p : d.paths[r][t])
        for (int j = 0; j < kKernel; j++) {
          int64_t m = n - p.lag + j;
          if (m >= 0) sum += p.taps[j] * d.baseband[t][m & (kHistory - 1)];
        }
    d.received[r][slot] = sum;
  }
}

extern "C" int channel_adc(int direction, int pol, double time_ps) {
  Direction &d = directions[direction & 1];
  int r = pol & 1;
  double at = time_ps - d.propagation_ps;
  double seconds = time_ps * 1.0e-12;
  d.samples[r]++;

  Complex value = 0.0;
  int64_t newest = d.words - 1;
  int64_t oldest = d.words > kHistory ? d.words - kHistory : 0;

  // before the first word and after the far DAC stopped the receiver hears noise only
  bool sounding = d.words >= 2 && at >= d.times[oldest & (kHistory - 1)] &&
                  at < d.times[newest & (kHistory - 1)] + 20000.0;
  double place = 0.0;
  if (sounding) {
    int64_t &k = d.cursor[r];
    if (k < oldest + kKernel) k = oldest + kKernel;
    while (k + 1 < d.words && d.times[(k + 1) & (kHistory - 1)] <= at) k++;
    double start = d.times[k & (kHistory - 1)];
    double step = k + 1 < d.words ? d.times[(k + 1) & (kHistory - 1)] - start : 1.0e6 / 112.0;
    double fraction = (at - start) / step;
    if (fraction < 0.0) fraction = 0.0;
    if (fraction > 1.0) fraction = 1.0;
    place = static_cast<double>(k) + fraction;
    if (k + kHalf > newest) d.short_reads++;
    double taps[kKernel];
    kernel().taps(fraction, taps);
    for (int j = 0; j < kKernel; j++) {
      int64_t m = k - kHalf + 1 + j;
      if (m >= oldest && m <= newest) value += taps[j] * d.received[r][m & (kHistory - 1)];
    }
  } else {
    d.silent[r]++;
  }

  // receive oscillator and the IF carrier of the far DAC's word grid
  double angle = oscillator(d, 2 + r, seconds) + 2.0 * kPi * d.rx_offset_hz[r] * seconds;
  Complex z = value * d.scale * std::polar(1.0, -angle);
  double carrier = 0.5 * kPi * (place - kGroupDelay);
  double level = d.adc_rms * (z.real() * std::cos(carrier) - z.imag() * std::sin(carrier));
  level += d.noise_rms * d.normal(d.random);
  double word = std::nearbyint(level * 32768.0);
  if (word > 32767.0 || word < -32768.0) {
    d.clipped[r]++;
    word = word > 0.0 ? 32767.0 : -32768.0;
  }
  return static_cast<int>(word);
}

// 0 words, 1 and 2 samples of A and B, 3 and 4 clipped, 5 reads ahead of the newest word, 6 and 7 silent samples
extern "C" long long channel_count(int direction, int which) {
  const Direction &d = directions[direction & 1];
  switch (which) {
    case 0: return d.words;
    case 1: return d.samples[0];
    case 2: return d.samples[1];
    case 3: return d.clipped[0];
    case 4: return d.clipped[1];
    case 5: return d.short_reads;
    case 6: return d.silent[0];
    case 7: return d.silent[1];
    default: return -1;
  }
}
